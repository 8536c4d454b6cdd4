"""Packet streams for the parser testbench and the events the ULTX interface
rules expect from them."""

import random

CONFIG, SEQUENCE, GRANT, PAYLOAD, HARQ_ACK = 1, 2, 3, 4, 5
DMRS_DATA_PER_PRB = {(0, 1): 6, (0, 2): 0, (1, 1): 8, (1, 2): 4, (1, 3): 0}


def header(kind, slot, low=0):
    return (kind << 28) | ((slot & 0xFF) << 20) | (low & 0xFFFFF)


def ceil_div(a, b):
    return -(-a // b)


class Grant:
    def __init__(self, slot, prb=52, symbols=14, qm_code=1, two_layers=0, dmrs_type=0, cdm=2,
                 ack_mode=0, mask=0x0004, rnti=0x1234, nid=77, q_ack=0, q_csi1=0, q_csi2=0, prb_start=0):
        self.slot = slot
        self.prb = prb
        self.symbols = symbols
        self.qm_code = qm_code
        self.two_layers = two_layers
        self.dmrs_type = dmrs_type
        self.cdm = cdm
        self.ack_mode = ack_mode
        self.mask = mask
        self.rnti = rnti
        self.nid = nid
        self.q_ack = q_ack
        self.q_csi1 = q_csi1
        self.q_csi2 = q_csi2
        self.prb_start = prb_start

    def words(self):
        word1 = (self.prb | (self.prb_start << 9) | (self.symbols << 18) | (self.qm_code << 22)
                 | (self.two_layers << 24) | (self.dmrs_type << 25) | (self.cdm << 26) | (self.ack_mode << 28))
        return [header(GRANT, self.slot), word1, self.mask, self.rnti | (self.nid << 16),
                self.q_ack | (self.q_csi1 << 16), self.q_csi2]

    def bits_per_re(self):
        return (2 * (self.qm_code + 1)) * (2 if self.two_layers else 1)

    def check(self):
        """Derived parameters, or None when the interface rejects the grant."""
        if not 1 <= self.prb <= 273 or not 1 <= self.symbols <= 14:
            return None
        if (self.dmrs_type, self.cdm) not in DMRS_DATA_PER_PRB or self.ack_mode == 3:
            return None
        mask = self.mask
        if mask == 0 or mask >> self.symbols:
            return None
        if self.q_csi2 and not self.q_csi1:
            return None
        has_ack = self.ack_mode in (1, 2)
        if has_ack and self.q_ack == 0:
            return None
        b = self.bits_per_re()
        uci_symbols = [l for l in range(self.symbols) if not (mask >> l) & 1]
        dmrs_symbols = [l for l in range(self.symbols) if (mask >> l) & 1]
        uci_total = 12 * self.prb * len(uci_symbols)
        uci_from_l1 = 12 * self.prb * len([l for l in uci_symbols if l > dmrs_symbols[0]])
        data_total = uci_total + DMRS_DATA_PER_PRB[(self.dmrs_type, self.cdm)] * self.prb * len(dmrs_symbols)
        if has_ack and b * self.q_ack > 16384:
            return None
        e_csi1 = b * self.q_csi1
        e_csi2 = b * self.q_csi2
        if 64 * ceil_div(e_csi1, 64) + e_csi2 > 16384:
            return None
        coded = self.q_ack if self.ack_mode == 2 else 0
        if has_ack and self.q_ack > uci_from_l1:
            return None
        if self.ack_mode == 1 and self.q_ack + self.q_csi1 > uci_total:
            return None
        if coded + self.q_csi1 + self.q_csi2 > uci_total:
            return None
        return {
            "mask": mask,
            "qm": 2 * (self.qm_code + 1),
            "c_init": self.rnti * 2 ** 15 + self.nid,
            "q_ack": self.q_ack if has_ack else 0,
            "base": ceil_div(e_csi1, 64) & 0xFF,
            "g_sch": b * (data_total - coded - self.q_csi1 - self.q_csi2),
            "e": [b * self.q_ack, e_csi1, e_csi2],
        }


class Stream:
    """Commands for the testbench and the events the model expects."""

    def __init__(self, name, seed=1, check_irq=False):
        self.name = name
        self.seed = seed
        self.check_irq = check_irq
        self.commands = []
        self.events = []
        self.err = 0
        self.irq_enable = 0
        self.slot_irq = False
        self.irq = False
        self.abort_level = 0
        self.current = None
        self.ack_awaited = False
        self.unfinished = []

    # model state changes
    def set_err(self, bits):
        value = self.err | bits
        if value != self.err:
            self.err = value
            self.events.append("ERR %02x" % value)
        self.update_irq()

    def update_irq(self):
        irq = bool(self.err & self.irq_enable & 0xFF) or self.slot_irq
        if irq != self.irq:
            self.irq = irq
            self.events.append("IRQ %d" % irq)

    def job(self, part, a, zero, words=(), keep=True):
        grant, derived = self.current
        e = derived["e"][part]
        base = derived["base"] if part == 2 else 0
        self.events.append("JOB %d %d %d %d %d" % (part, 0 if zero else a, e, base, 1 if zero else 0))
        # the testbench's encoder reports A = 999 as a code block without room
        if not zero and a == 999:
            self.set_err(0x20)
        for word in words:
            self.events.append("PAY %08x" % word)
        if keep:
            self.started.add(part)
            self.maybe_start()

    def maybe_start(self):
        grant, derived = self.current
        if self.started == self.expected and not self.slot_started:
            self.slot_started = True
            self.events.append("START %d" % grant.slot)
            self.events.append("RD %d %d %d %d %d %d %d %d %d" % (
                grant.slot, grant.prb, grant.symbols, derived["qm"], grant.two_layers, grant.dmrs_type,
                grant.cdm, derived["mask"], derived["c_init"]))
            self.unfinished.append(grant.slot)

    def finish_slots(self):
        for slot in self.unfinished:
            self.events.append("DONE %d" % slot)
            if self.irq_enable & 0x100:
                self.slot_irq = True
        self.unfinished = []
        self.update_irq()

    # packet processing by the interface rules
    def packet(self, words):
        head = words[0]
        kind = head >> 28
        slot = (head >> 20) & 0xFF
        if self.current is not None and (slot != self.current[0].slot or kind == GRANT):
            for part in (0, 1, 2):
                if part in self.expected and part not in self.started:
                    self.set_err(0x20)
                    self.job(part, 0, True)
            if self.ack_awaited:
                self.events.append("ACK 1")
                self.ack_awaited = False
                self.set_err(0x08)
        if kind == CONFIG:
            if len(words) == 1:
                self.irq_enable = head & 0x1FF
                if (head >> 9) & 1:
                    if self.err:
                        self.events.append("ERR 00")
                    self.err = 0
                    self.slot_irq = False
                self.update_irq()
            else:
                self.set_err(0x01)
        elif kind == SEQUENCE:
            body = words[1:513]
            for index, word in enumerate(body):
                self.events.append("SEQ %08x %d" % (word, 1 if index == len(body) - 1 else 0))
            if len(words) != 513:
                self.set_err(0x01)
        elif kind == GRANT:
            if len(words) != 6:
                self.set_err(0x01)
                return
            grant = Grant.from_words(words)
            derived = grant.check()
            if derived is None:
                self.set_err(0x02)
                return
            self.events.append("ACCEPT %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d" % (
                grant.slot, grant.prb, grant.symbols, derived["qm"], grant.two_layers, grant.dmrs_type,
                grant.cdm, derived["mask"], derived["c_init"], grant.ack_mode, derived["q_ack"], grant.q_csi1,
                grant.q_csi2, derived["base"], derived["g_sch"]))
            self.current = (grant, derived)
            self.expected = set()
            if grant.ack_mode == 2:
                self.expected.add(0)
            if grant.q_csi1:
                self.expected.add(1)
            if grant.q_csi2:
                self.expected.add(2)
            self.started = set()
            self.slot_started = False
            self.ack_awaited = grant.ack_mode == 1
            self.maybe_start()
        elif kind == PAYLOAD:
            part = (head >> 18) & 3
            a = head & 0x7FF
            count = ceil_div(a, 32)
            length_ok = len(words) == 1 + count
            part_open = (self.current is not None and part != 3 and part in self.expected
                         and part not in self.started)
            if part_open and 3 <= a <= 1706 and len(words) > 1:
                # streamed at once; a wrong length discards the part afterwards
                body = (list(words[1:1 + count]) + [0] * count)[:count]
                if not length_ok:
                    self.set_err(0x01)
                self.job(part, a, False, body, keep=length_ok)
            elif not length_ok:
                self.set_err(0x01)
            elif part_open:
                self.set_err(0x20)
                self.job(part, a, True)
            else:
                self.set_err(0x20)
        elif kind == HARQ_ACK:
            if self.ack_awaited and len(words) == 1:
                q = head & 0xFFFF
                absent = (head >> 19) & 1 or q == 0
                self.ack_awaited = False
                if absent:
                    self.events.append("ACK 1")
                else:
                    q_rvd = self.current[1]["q_ack"]
                    self.events.append("ACK 0 %d %d %d" % ((head >> 18) & 1, (head >> 16) & 3, min(q, q_rvd)))
                    if q > q_rvd:
                        self.set_err(0x04)
            else:
                self.set_err(0x01)
        else:
            self.set_err(0x01)

    # commands
    def send(self, words, last_at=None):
        last_at = len(words) - 1 if last_at is None else last_at
        for index, word in enumerate(words):
            self.commands.append("P %08x %d" % (word, 1 if index == last_at else 0))

    def send_packets(self, words_list):
        for words in words_list:
            self.send(words)
            self.packet(words)

    def raw(self, pairs):
        """Words with their own pkt_last flags, processed as the port frames them."""
        pending = []
        for word, last in pairs:
            self.commands.append("P %08x %d" % (word, last))
            pending.append(word)
            if last:
                self.packet(pending)
                pending = []

    def quiet(self):
        self.commands.append("Q")
        self.finish_slots()
        self.events.append("BUSY %d" % (self.current is not None and not self.slot_started))

    def gaps(self, gap, ready, mux_delay):
        self.commands.append("G %d %d %d" % (gap, ready, mux_delay))

    def sch_error(self):
        self.quiet()
        self.commands.append("E")
        self.set_err(0x10)

    def abort(self, level):
        self.quiet()
        self.commands.append("A %d" % level)
        if level and not self.abort_level:
            self.set_err(0x40)
        self.abort_level = level

    def late_ack(self, slot, absent=0, two=0, bits=0, q=1):
        """A HARQ-ACK word sent into a quiet port, checked for its latency."""
        self.quiet()
        word = header(HARQ_ACK, slot, (absent << 19) | (two << 18) | (bits << 16) | q)
        self.commands.append("K %08x" % word)
        self.packet([word])

    def reset(self, length=6, unchecked=False):
        """Reset, then the word the testbench offers at release."""
        self.commands.append("R %d" % length)
        if unchecked:
            self.events = ["UNCHECKED"]
        else:
            if self.err:
                self.events.append("ERR 00")
            if self.irq:
                self.events.append("IRQ 0")
        self.events.append("RESET")
        self.err = 0
        self.irq_enable = 0
        self.slot_irq = False
        self.irq = False
        self.current = None
        self.ack_awaited = False
        self.unfinished = []
        if self.abort_level:
            self.set_err(0x40)
        self.packet([header(CONFIG, 0)])

    def end(self):
        self.quiet()
        self.events.append("END 0")


def grant_from_words(words):
    word1 = words[1]
    return Grant(slot=(words[0] >> 20) & 0xFF, prb=word1 & 0x1FF, prb_start=(word1 >> 9) & 0x1FF,
                 symbols=(word1 >> 18) & 0xF, qm_code=(word1 >> 22) & 3, two_layers=(word1 >> 24) & 1,
                 dmrs_type=(word1 >> 25) & 1, cdm=(word1 >> 26) & 3, ack_mode=(word1 >> 28) & 3,
                 mask=words[2] & 0x3FFF, rnti=words[3] & 0xFFFF, nid=(words[3] >> 16) & 0x3FF,
                 q_ack=words[4] & 0xFFFF, q_csi1=(words[4] >> 16) & 0xFFFF, q_csi2=words[5] & 0xFFFF)


Grant.from_words = staticmethod(grant_from_words)


def payload(slot, part, a, rng, extra=0):
    count = max(0, ceil_div(a, 32) + extra)
    return [header(PAYLOAD, slot, (part << 18) | a)] + [rng.getrandbits(32) for _ in range(count)]


def slot_payloads(grant, rng):
    packets = []
    parts = []
    if grant.ack_mode == 2:
        parts.append(0)
    if grant.q_csi1:
        parts.append(1)
    if grant.q_csi2:
        parts.append(2)
    rng.shuffle(parts)
    for part in parts:
        packets.append(payload(grant.slot, part, rng.choice([3, 11, 12, 19, 20, 32, 33, 100, 360, 1706]), rng))
    return packets


def random_grant(slot, rng):
    qm_code = rng.randrange(4)
    two = rng.randrange(2)
    symbols = rng.randrange(1, 15)
    mask = rng.getrandbits(symbols) | (1 << rng.randrange(symbols))
    if rng.random() < 0.5:
        mask = 1 << rng.randrange(min(symbols, 4))
    dmrs_type = rng.randrange(2)
    cdm = rng.choice([1, 2]) if dmrs_type == 0 else rng.choice([1, 2, 3])
    prb = rng.choice([1, 2, 25, 52, 106, 273, rng.randrange(1, 274)])
    ack_mode = rng.randrange(3)
    limit = 12 * prb * max(1, symbols - bin(mask).count("1"))
    q_ack = rng.randrange(1, max(2, min(limit // 4, 1000))) if ack_mode else 0
    q_csi1 = rng.choice([0, rng.randrange(1, max(2, min(limit // 4, 800)))])
    q_csi2 = rng.choice([0, rng.randrange(1, max(2, min(limit // 4, 800)))]) if q_csi1 else 0
    return Grant(slot, prb=prb, symbols=symbols, qm_code=qm_code, two_layers=two, dmrs_type=dmrs_type,
                 cdm=cdm, ack_mode=ack_mode, mask=mask, rnti=rng.getrandbits(16), nid=rng.getrandbits(10),
                 q_ack=q_ack, q_csi1=q_csi1, q_csi2=q_csi2, prb_start=rng.getrandbits(9))


def sequence_packet(rng, words=512):
    return [header(SEQUENCE, 0)] + [(rng.getrandbits(10) | (rng.getrandbits(10) << 16)) for _ in range(words)]


# cases
def case_basic():
    rng = random.Random(11)
    s = Stream("basic")
    s.gaps(0, 100, 10)
    s.commands.append("S")
    s.send_packets([[header(CONFIG, 0, 0x0FF)], sequence_packet(rng)])
    s.commands.append("W 3")
    grant = Grant(1, prb=52, symbols=14, qm_code=1, ack_mode=2, mask=0x0804, q_ack=40, q_csi1=60, q_csi2=30)
    s.send_packets([grant.words()] + slot_payloads(grant, rng))
    grant = Grant(2, prb=273, symbols=14, qm_code=3, two_layers=1, dmrs_type=1, cdm=1, ack_mode=1,
                  mask=0x0001, q_ack=100, q_csi1=200)
    s.send_packets([grant.words()] + slot_payloads(grant, rng))
    s.late_ack(2, two=1, bits=2, q=90)
    grant = Grant(3, prb=6, symbols=4, qm_code=0, mask=0x2)
    s.send_packets([grant.words()])
    s.gaps(3, 50, 40)
    grant = Grant(4, prb=100, symbols=12, qm_code=2, ack_mode=1, dmrs_type=1, cdm=2, mask=0x0104, q_ack=650)
    s.send_packets([grant.words()])
    s.late_ack(4, q=700)
    s.end()
    return s


def case_grant_bounds():
    rng = random.Random(12)
    s = Stream("grant_bounds")
    s.gaps(1, 60, 5)
    full = dict(prb=273, symbols=14, mask=0x0001)
    grants = [
        # E_ACK at and above 16,384 (B = 16)
        Grant(1, qm_code=3, two_layers=1, ack_mode=2, q_ack=1024, **full),
        Grant(2, qm_code=3, two_layers=1, ack_mode=2, q_ack=1025, **full),
        Grant(3, qm_code=3, two_layers=1, ack_mode=1, q_ack=1024, **full),
        Grant(4, qm_code=3, two_layers=1, ack_mode=1, q_ack=1025, **full),
        # CSI memory: 64 x ceil(E_CSI1 / 64) + E_CSI2 (B = 2)
        Grant(5, qm_code=0, q_csi1=33, q_csi2=8128, **full),
        Grant(6, qm_code=0, q_csi1=33, q_csi2=8129, **full),
        Grant(7, qm_code=0, q_csi1=32, q_csi2=8160, **full),
        Grant(8, qm_code=0, q_csi1=33, q_csi2=8159, **full),
        Grant(9, qm_code=0, q_csi1=8192, **full),
        Grant(10, qm_code=0, q_csi1=8193, **full),
        # UCI fit: 2 PRBs, mask 0b0000_0100_0100, 12 symbols -> UCI REs 240, after l1 168
        Grant(11, prb=2, symbols=12, mask=0x044, ack_mode=2, q_ack=168),
        Grant(12, prb=2, symbols=12, mask=0x044, ack_mode=2, q_ack=169),
        Grant(13, prb=2, symbols=12, mask=0x044, ack_mode=2, q_ack=100, q_csi1=100, q_csi2=40),
        Grant(14, prb=2, symbols=12, mask=0x044, ack_mode=2, q_ack=100, q_csi1=100, q_csi2=41),
        Grant(15, prb=2, symbols=12, mask=0x044, ack_mode=1, q_ack=168, q_csi1=72),
        Grant(16, prb=2, symbols=12, mask=0x044, ack_mode=1, q_ack=168, q_csi1=73),
        Grant(17, prb=2, symbols=12, mask=0x044, ack_mode=1, q_ack=168, q_csi1=140, q_csi2=100),
        Grant(18, prb=2, symbols=12, mask=0x044, ack_mode=1, q_ack=168, q_csi1=140, q_csi2=101),
        # field ranges
        Grant(19, prb=0), Grant(20, prb=274), Grant(21, prb=273),
        Grant(22, symbols=0), Grant(23, symbols=15), Grant(24, symbols=1, mask=1),
        Grant(25, dmrs_type=0, cdm=3), Grant(26, dmrs_type=1, cdm=3), Grant(27, cdm=0),
        Grant(28, ack_mode=3), Grant(29, ack_mode=2, q_ack=0), Grant(30, ack_mode=1, q_ack=0),
        Grant(31, q_csi2=5), Grant(32, symbols=4, mask=0x10), Grant(33, symbols=4, mask=0x18),
        Grant(34, mask=0),
        # DMRS symbols with data, every type and CDM setting
        Grant(35, prb=17, symbols=9, mask=0x111, dmrs_type=0, cdm=1, qm_code=2, two_layers=1),
        Grant(36, prb=17, symbols=9, mask=0x111, dmrs_type=1, cdm=1, qm_code=2),
        Grant(37, prb=17, symbols=9, mask=0x111, dmrs_type=1, cdm=2, qm_code=1),
        Grant(38, prb=17, symbols=9, mask=0x111, dmrs_type=0, cdm=2, qm_code=3),
        Grant(39, prb=273, symbols=14, mask=0x3FFF, dmrs_type=1, cdm=1, qm_code=3, two_layers=1),
        Grant(40, prb=273, symbols=14, mask=0x3FFE, dmrs_type=1, cdm=1, qm_code=3, two_layers=1,
              ack_mode=1, q_ack=12),
    ]
    for grant in grants:
        s.send_packets([grant.words()] + slot_payloads(grant, rng))
        if grant.ack_mode == 1 and grant.check() is not None:
            s.late_ack(grant.slot, q=grant.q_ack)
        s.quiet()
    s.end()
    return s


def case_ordering():
    rng = random.Random(13)
    s = Stream("ordering")
    s.gaps(0, 80, 15)
    reserved = Grant(5, prb=20, symbols=10, mask=0x4, ack_mode=1, q_ack=30, q_csi1=20, q_csi2=10)
    # configuration of another slot declares the HARQ-ACK absent, then the late one is unexpected
    s.send_packets([reserved.words()] + slot_payloads(reserved, rng))
    s.send_packets([[header(CONFIG, 9, 0x000)], [header(HARQ_ACK, 5, 3)]])
    s.quiet()
    s.send_packets([[header(CONFIG, 0, 0x200)]])
    # configuration of the same slot keeps the wait; HARQ-ACK of another slot is absent then malformed
    reserved.slot = 6
    s.send_packets([reserved.words()] + slot_payloads(reserved, rng) + [[header(CONFIG, 6, 0x000)]])
    s.send_packets([[header(HARQ_ACK, 7, 4)]])
    s.quiet()
    s.send_packets([[header(CONFIG, 0, 0x200)]])
    # a payload of another slot before the HARQ-ACK, while parts are still owed
    reserved.slot = 8
    s.send_packets([reserved.words(), payload(9, 1, 40, rng), payload(8, 2, 50, rng)])
    s.quiet()
    s.send_packets([[header(CONFIG, 0, 0x200)]])
    # a grant of the same slot tag before the HARQ-ACK; the first slot's missing parts become zeros
    reserved.slot = 10
    s.send_packets([reserved.words(), payload(10, 1, 20, rng)])
    s.send_packets([reserved.words()] + slot_payloads(reserved, rng))
    s.late_ack(10, absent=1, q=5)
    s.quiet()
    s.send_packets([[header(CONFIG, 0, 0x200)]])
    # HARQ-ACK before the payloads, and a second one
    reserved.slot = 11
    s.send_packets([reserved.words()])
    s.late_ack(11, two=0, bits=1, q=31)
    s.send_packets(slot_payloads(reserved, rng) + [[header(HARQ_ACK, 11, 2)]])
    s.quiet()
    # sequence load of another slot while the HARQ-ACK is awaited
    reserved.slot = 12
    s.send_packets([reserved.words()] + slot_payloads(reserved, rng) + [sequence_packet(rng)])
    # HARQ-ACK with Q'_ACK zero counts as absent
    reserved.slot = 13
    s.send_packets([reserved.words()] + slot_payloads(reserved, rng))
    s.late_ack(13, q=0)
    s.end()
    return s


def case_errors():
    rng = random.Random(14)
    s = Stream("errors")
    s.gaps(1, 70, 8)
    clear = [header(CONFIG, 0, 0x200)]
    coded = Grant(3, prb=30, symbols=8, mask=0x8, ack_mode=2, q_ack=50, q_csi1=40, q_csi2=20)
    steps = [
        [[header(0, 0)]],
        [[header(7, 0), 1, 2, 3]],
        [[header(15, 0, 0xFFFFF), 5]],
        [[header(CONFIG, 0, 0x0F0), 1]],
        [[header(HARQ_ACK, 0, 5)]],
        [[header(PAYLOAD, 0, (1 << 18) | 40), 1, 2]],
        [coded.words()[:4]],
        [coded.words() + [7, 8]],
        [coded.words(), payload(3, 3, 40, rng)],
        [payload(3, 1, 2, rng)],
        [payload(3, 2, 1707, rng)],
        [payload(3, 0, 64, rng), payload(3, 0, 64, rng)],
        [coded.words(), [header(PAYLOAD, 3, (0 << 18) | 100), 0x11, 0x22]],
        [[header(PAYLOAD, 3, (1 << 18) | 40), 0x33, 0x44, 0x55, 0x66]],
        [[header(PAYLOAD, 3, (2 << 18) | 40)]],
        [coded.words(), [header(HARQ_ACK, 3, 5)]],
        [sequence_packet(rng, 100)],
        [sequence_packet(rng, 520)],
        [[header(SEQUENCE, 0)]],
        [[header(HARQ_ACK, 3, 5), 9]],
    ]
    for step in steps:
        s.send_packets(step)
        s.quiet()
        s.send_packets([clear])
    reserved = Grant(4, prb=30, symbols=8, mask=0x8, ack_mode=1, q_ack=50)
    s.send_packets([reserved.words()])
    s.late_ack(4, two=1, bits=3, q=51)
    s.send_packets([reserved.words(), [header(HARQ_ACK, 4, 1), 0], [header(HARQ_ACK, 4, 1)]])
    s.quiet()
    s.sch_error()
    s.abort(1)
    s.send_packets([clear])
    s.abort(0)
    s.abort(1)
    s.send_packets([clear])
    s.reset()
    s.abort(0)
    s.send_packets([clear])
    s.end()
    return s


def case_interrupt():
    rng = random.Random(15)
    s = Stream("interrupt", check_irq=True)
    s.gaps(0, 90, 5)
    s.send_packets([[header(CONFIG, 0, 0x002)], [header(0, 0)]])
    s.quiet()
    s.send_packets([[header(CONFIG, 0, 0x001)]])
    s.quiet()
    s.send_packets([[header(CONFIG, 0, 0x201)]])
    s.quiet()
    s.send_packets([[header(CONFIG, 0, 0x100)]])
    s.quiet()
    grant = Grant(20, prb=10, symbols=6, mask=0x2, q_csi1=10)
    s.send_packets([grant.words()] + slot_payloads(grant, rng))
    s.quiet()
    s.send_packets([[header(CONFIG, 0, 0x000)]])
    s.quiet()
    s.send_packets([[header(CONFIG, 0, 0x200)]])
    s.quiet()
    s.sch_error()
    s.send_packets([[header(CONFIG, 0, 0x010)]])
    s.quiet()
    s.send_packets([[header(CONFIG, 0, 0x0EF)]])
    s.quiet()
    s.abort(1)
    s.send_packets([[header(CONFIG, 0, 0x240)]])
    s.quiet()
    s.send_packets([[header(CONFIG, 0, 0x0FF)]])
    s.end()
    return s


def case_payload_rules():
    rng = random.Random(17)
    s = Stream("payload_rules")
    s.gaps(1, 60, 10)

    def clear(slot):
        s.quiet()
        s.send_packets([[header(CONFIG, slot, 0x200)]])

    coded = Grant(40, prb=40, symbols=12, mask=0x10, ack_mode=2, q_ack=60, q_csi1=50, q_csi2=40, qm_code=2)
    # a short payload leaves its part owed, and the next payload of that part is encoded
    s.send_packets([coded.words(), payload(40, 1, 100, rng, -1)])
    clear(40)
    s.send_packets([payload(40, 1, 100, rng), [header(PAYLOAD, 40, 0)]])
    clear(40)
    s.send_packets([payload(40, 2, 2000, rng)])
    clear(40)
    # a long payload and a code block without room; a packet of another slot ends the wait
    coded.slot = 41
    coded.q_csi2 = 0
    s.send_packets([coded.words(), payload(41, 0, 999, rng), payload(41, 1, 1707, rng, -61)])
    clear(41)
    s.send_packets([payload(41, 1, 40, rng, 1)])
    clear(41)
    s.send_packets([[header(CONFIG, 42, 0)]])
    clear(42)
    single = Grant(43, prb=8, symbols=6, mask=0x1, q_csi1=30)
    s.send_packets([single.words(), payload(43, 1, 0, rng, 1)])
    clear(43)
    s.send_packets([payload(43, 3, 40, rng)])
    clear(43)
    s.send_packets([payload(43, 2, 40, rng, 1)])
    clear(43)
    s.send_packets([payload(43, 3, 200, rng, -3)])
    clear(43)
    s.send_packets([payload(43, 1, 2047, rng, -60)])
    clear(43)
    s.send_packets([payload(43, 1, 35, rng, 2), payload(43, 1, 64, rng)])
    clear(43)
    s.send_packets([payload(43, 1, 64, rng)])
    clear(43)
    # back to back, so that each header follows a payload word in the port
    s.gaps(0, 100, 10)
    triple = Grant(45, prb=30, symbols=10, mask=0x2, ack_mode=2, q_ack=40, q_csi1=40, q_csi2=40)
    s.send_packets([triple.words(), payload(45, 1, 300, rng), payload(45, 2, 2000, rng), payload(45, 0, 1, rng),
                    triple.words(), payload(45, 2, 64, rng), payload(45, 0, 0, rng), payload(45, 1, 90, rng, 1),
                    [header(CONFIG, 46, 0)]])
    s.gaps(1, 60, 10)
    clear(46)
    for mask, symbols in ((0x11, 4), (0x2001, 14), (0x8, 4), (0x10, 4)):
        grant = Grant(44, prb=3, symbols=symbols, mask=mask)
        s.send_packets([grant.words()])
        clear(44)
    s.end()
    return s


def case_random(seed):
    rng = random.Random(seed)
    s = Stream("random_%d" % seed)
    s.gaps(rng.choice([0, 1, 3]), rng.choice([30, 70, 100]), rng.choice([2, 20, 60]))
    slot = 0
    for _ in range(40):
        choice = rng.random()
        if choice < 0.45:
            slot = (slot + 1) & 0xFF
            grant = random_grant(slot, rng)
            packets = [grant.words()] + slot_payloads(grant, rng)
            if rng.random() < 0.2 and len(packets) > 1:
                packets.pop(rng.randrange(1, len(packets)))
            s.send_packets(packets)
            if grant.ack_mode == 1 and rng.random() < 0.8:
                words = [header(HARQ_ACK, slot, (rng.randrange(2) << 19) | (rng.getrandbits(3) << 16)
                                | rng.randrange(0, grant.q_ack + 3))]
                s.send_packets([words])
        elif choice < 0.6:
            s.send_packets([payload(slot, rng.randrange(4), rng.choice([0, 2, 3, 50, 1706, 1707, 2047]), rng,
                                    rng.choice([0, 0, 0, -1, 1]))])
        elif choice < 0.7:
            s.send_packets([[header(CONFIG, rng.choice([0, slot]), rng.getrandbits(8) | (rng.randrange(2) << 9))]])
        elif choice < 0.8:
            kind = rng.choice([0, 6, 9, 15, CONFIG, GRANT, HARQ_ACK, PAYLOAD])
            length = rng.randrange(1, 9)
            pairs = [(header(kind, rng.choice([slot, slot + 1]), rng.getrandbits(20)), 0)]
            pairs += [(rng.getrandbits(32), 0) for _ in range(length - 1)]
            pairs[-1] = (pairs[-1][0], 1)
            s.raw(pairs)
        elif choice < 0.85:
            s.send_packets([[header(HARQ_ACK, rng.choice([slot, slot + 1]), rng.getrandbits(20))]])
        elif choice < 0.9:
            s.send_packets([sequence_packet(rng, rng.choice([512, 512, 3, 600]))])
        else:
            s.quiet()
    s.end()
    return s


def case_reset():
    rng = random.Random(16)
    s = Stream("reset")
    s.gaps(0, 60, 30)
    grant = Grant(30, prb=50, symbols=10, mask=0x4, ack_mode=2, q_ack=60, q_csi1=40)
    s.send_packets([[header(CONFIG, 0, 0x0FF)], grant.words()] + slot_payloads(grant, rng))
    s.quiet()
    s.reset(22)
    grant.slot = 31
    # mid-packet and mid-job: the stream before the reset is not compared
    s.send(grant.words())
    s.send(payload(31, 0, 300, rng)[:5])
    s.reset(22, unchecked=True)
    grant.slot = 32
    s.send_packets([grant.words()] + slot_payloads(grant, rng))
    s.end()
    return s


def all_cases():
    cases = [case_basic(), case_grant_bounds(), case_ordering(), case_errors(), case_interrupt(), case_reset(),
             case_payload_rules()]
    cases += [case_random(seed) for seed in (101, 102, 103, 104, 105, 106, 107, 108)]
    return cases
