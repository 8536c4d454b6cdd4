#!/usr/bin/env python3
"""Unit tests of the coded-UCI store, the grid controller and the readout's core side."""

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.environ.get("ULTX_BUILD", "/var/cache/ultx-build/grid/unit")
sys.path.insert(0, os.path.join(ROOT, "model"))

import nr_phy  # noqa: E402
import ultx_model  # noqa: E402

LANES = 4
RTL = os.path.join(ROOT, "rtl")
MODELS = os.path.join(ROOT, "tb", "models")
GRID_SOURCES = ["ultx_uci_store.v", "ultx_stream_window.v", "ultx_grid.v", "ultx_grid_lane.v", "ultx_grid_packer.v",
                "ultx_late_ack.v", "ultx_readout.v", "ultx_sram_256x128.v", "ultx_sram_256x64.v", "ultx_clock_gate.v"]
MODEL_SOURCES = ["asap7_cells.v", "fakeram_256x128.v", "fakeram_256x64.v"]
SETTING_COLUMNS = 20
EARLY = 0xFFFF

# uncontended merge: HARQ-ACK word accepted at edge 0, first punctured RE
# written by the macro at edge 7 (ULTX specification, Late HARQ-ACK)
LATE_ACK_CYCLES = 7
LATE_ACK_LIMIT = 8


def grant_of(spec):
    grant = {
        "prb_count": spec["prb"], "symbols": spec["symbols"], "qm": spec["qm"], "layers": spec["layers"],
        "dmrs_type": spec.get("dmrs_type", 1), "cdm_groups": spec.get("cdm_groups", 2),
        "dmrs_mask": spec["mask"], "n_rnti": spec.get("rnti", 0x4321), "n_id": spec.get("n_id", 77),
        "ack_mode": spec.get("ack_mode", "reserved"), "q_ack": spec.get("q_ack", 0),
        "q_csi1": spec.get("q_csi1", 0), "q_csi2": spec.get("q_csi2", 0),
    }
    return ultx_model.normalize_grant(grant)


def reserved_steps(layout):
    """Count and step of every reserved symbol, by the PLACE rule of the specification."""
    B = layout.B
    G = layout.sizes["rsv"]
    placed = 0
    steps = {}
    for symbol in range(layout.l1, layout.symbols):
        if placed >= G:
            break
        M = 0 if symbol in layout.dmrs else layout.subcarriers
        if M == 0:
            continue
        if G - placed >= M * B:
            step, count = 1, M
        else:
            step, count = (M * B) // (G - placed), -(-(G - placed) // B)
        steps[symbol] = (count, step)
        placed += count * B
    return steps


class SlotCase:
    """One slot: the multiplexer's cycles, the late HARQ-ACK and the expected FIFO entries."""

    def __init__(self, spec, rng):
        self.spec = spec
        self.grant = grant_of(spec)
        reason = ultx_model.check_grant(self.grant)
        if reason:
            raise ValueError("case grant rejected: %s" % reason)
        layout = ultx_model.Layout(self.grant)
        sizes = layout.sizes
        draw = lambda count: [rng.randrange(2) for _ in range(count)]  # noqa: E731
        late = spec.get("late")
        self.slot = ultx_model.Slot(self.grant, late_ack=late, sch_bits=draw(layout.g_sch),
                                    ack_coded=draw(sizes["ack"]) if sizes["ack"] else None,
                                    csi1_coded=draw(sizes["csi1"]) if sizes["csi1"] else None,
                                    csi2_coded=draw(sizes["csi2"]) if sizes["csi2"] else None)
        self.layout = layout
        self.lines = self.build_lines(rng)

    def build_lines(self, rng):
        layout = self.layout
        qm = layout.qm
        layers = layout.layers
        B = layout.B
        before = self.slot.layer_bits(merged=False)
        gold = nr_phy.gold(self.slot.c_init, layout.g_total)
        steps = reserved_steps(layout)
        for symbol, chosen in layout.reserved.items():
            count, step = steps[symbol]
            if chosen != [index * step for index in range(count)]:
                raise AssertionError("reserved layout differs from the model in symbol %d" % symbol)

        first_bits = None
        self.first_reserved_end = None
        lines = []
        offset = 0
        for symbol in range(layout.symbols):
            subcarriers = layout.data_subcarriers[symbol]
            if not subcarriers:
                continue
            reserved = set(layout.reserved.get(symbol, ()))
            raw = {}
            for index, k in enumerate(subcarriers):
                if k in reserved:
                    raw[index] = gold[offset + index * B: offset + (index + 1) * B]
            if reserved and first_bits is None:
                first_bits = sum(bit << n for n, bit in enumerate(raw[0]))
            offset += len(subcarriers) * B

            layout_line = None
            if symbol in steps:
                count, step = steps[symbol]
                layout_line = {"rsv_sym_valid": 1, "rsv_sym": symbol, "rsv_count": count, "rsv_step": step,
                               "rsv_first_bits": first_bits}
                if rng.random() < 0.5:
                    lines.append(dict(layout_line))
                    layout_line = None

            values = []
            for layer in range(layers):
                bits = before[(symbol, layer)]
                values.append([sum(bits[re * qm + n] << n for n in range(qm)) for re in range(len(subcarriers))])
            position = 0
            while position < len(subcarriers):
                if rng.random() < self.spec.get("idle", 0.1):
                    lines.append({})
                nre = min(rng.choice(self.spec.get("nre", [LANES // layers])), len(subcarriers) - position)
                line = {"asm_valid": 1, "asm_sym": symbol, "asm_nre": nre,
                        "asm_last": int(position + nre == len(subcarriers))}
                for layer in range(layers):
                    word = 0
                    for n in range(nre):
                        word |= values[layer][position + n] << (n * qm)
                    line["asm_layer%d" % layer] = word
                rsv_bits = []
                for n in range(nre):
                    rsv_bits.extend(raw.get(position + n, []))
                if rsv_bits:
                    line["rsv_valid"] = 1
                    line["rsv_nbits"] = len(rsv_bits)
                    line["rsv_bits"] = sum(bit << n for n, bit in enumerate(rsv_bits))
                if layout_line:
                    line.update(layout_line)
                    layout_line = None
                lines.append(line)
                position += nre
            if reserved and self.first_reserved_end is None:
                self.first_reserved_end = len(lines) - 1
        return lines

    def settings(self, first_line, line_count):
        spec = self.spec
        late = spec.get("late") or {}
        bits = late.get("bits", [0])
        mode = self.grant["ack_mode"]
        ack_line = spec.get("ack_line", line_count)
        if ack_line == "early":
            ack_line = EARLY
        if "ack_after_first" in spec:
            ack_line = self.first_reserved_end + spec["ack_after_first"]
        return [self.layout.qm, int(self.layout.layers == 2), mode, self.grant["q_ack"] if mode else 0,
                self.grant["prb_count"], self.grant["symbols"], self.grant["dmrs_type"] - 1,
                self.grant["cdm_groups"], self.grant["dmrs_mask"], line_count, ack_line,
                int(bool(late.get("absent"))), int(len(bits) == 2),
                bits[0] | (bits[1] << 1 if len(bits) == 2 else 0), late.get("q", 0),
                first_line, spec.get("ack_delay", 3), 0, 0, 0]

    def entries(self):
        """FIFO entries from the model's merged grid words."""
        layout = self.layout
        qm = layout.qm
        per_word = 128 // qm
        grid = self.slot.grid(merged=True)
        result = []
        for symbol in range(layout.symbols):
            positions = {k: index for index, k in enumerate(layout.data_subcarriers[symbol])}
            carries_dmrs = symbol in layout.dmrs
            for layer in range(layout.layers):
                words = grid.get((symbol, layer), [])
                res = []
                for k in range(layout.subcarriers):
                    if k in positions:
                        re = positions[k]
                        res.append(((words[re // per_word] >> ((re % per_word) * qm)) & ((1 << qm) - 1), 0))
                    else:
                        res.append((0, 1))
                pairs = layout.subcarriers // 2
                for pair in range(pairs):
                    (low, low_zero), (high, high_zero) = res[2 * pair], res[2 * pair + 1]
                    first = symbol == 0 and layer == 0 and pair == 0
                    tuser = symbol | layer << 4 | int(carries_dmrs) << 5 | int(first) << 7
                    value = (low | high << 8 | low_zero << 16 | high_zero << 17 | (qm // 2 - 1) << 18
                             | int(pair == pairs - 1) << 20 | tuser << 21)
                    result.append(value)
        return result

    def beats_from(self, entries):
        """IFFT beats that the output side makes of FIFO entries, for comparison with Slot.beats()."""
        table = ultx_model.modulation_table(self.layout.qm)
        beats = []
        for value in entries:
            points = []
            for shift, zero_bit in ((0, 16), (8, 17)):
                if value >> zero_bit & 1:
                    points.append((0, 0))
                else:
                    points.append(table[(value >> shift) & 0xFF])
            tdata = ((points[0][0] & 0xFFFF) | (points[0][1] & 0xFFFF) << 16
                     | (points[1][0] & 0xFFFF) << 32 | (points[1][1] & 0xFFFF) << 48)
            beats.append((tdata, value >> 20 & 1, value >> 21 & 0xFF))
        return beats


def line_word(line):
    fields = [("asm_valid", 0, 1), ("asm_sym", 4, 4), ("asm_nre", 8, 4), ("asm_last", 12, 1),
              ("rsv_valid", 16, 1), ("rsv_nbits", 18, 6), ("rsv_sym_valid", 24, 1), ("rsv_sym", 28, 4),
              ("asm_layer0", 32, 32), ("asm_layer1", 64, 32), ("rsv_bits", 96, 32), ("rsv_count", 128, 12),
              ("rsv_step", 144, 12), ("rsv_first_bits", 160, 16)]
    word = 0
    for name, low, width in fields:
        value = line.get(name, 0) or 0
        if value >> width:
            raise ValueError("%s = %d does not fit %d bits" % (name, value, width))
        word |= value << low
    return word


def compile_bench(name, top, sources):
    os.makedirs(BUILD, exist_ok=True)
    binary = os.path.join(BUILD, name + ".vvp")
    command = (["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-s", top, "-o", binary]
               + sources)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return binary


def grid_bench():
    sources = ([os.path.join(HERE, "tb_grid.v")] + [os.path.join(RTL, name) for name in GRID_SOURCES]
               + [os.path.join(MODELS, name) for name in MODEL_SOURCES])
    return compile_bench("tb_grid", "tb_grid", sources)


def run_grid_case(binary, case, flip=False):
    """Run one case; return a list of (check name, passed, note)."""
    rng = random.Random("grid-%s" % case["name"])
    slots = [SlotCase(spec, rng) for spec in case["slots"]]
    workdir = os.path.join(BUILD, case["name"])
    os.makedirs(workdir, exist_ok=True)
    lines = []
    settings = []
    for slot in slots:
        settings.extend(slot.settings(len(lines), len(slot.lines)))
        lines.extend(slot.lines)
    with open(os.path.join(workdir, "settings.hex"), "w") as handle:
        handle.write("\n".join("%x" % value for value in settings) + "\n")
    with open(os.path.join(workdir, "lines.hex"), "w") as handle:
        handle.write("\n".join("%064x" % line_word(line) for line in lines) + "\n")
    with open(os.path.join(workdir, "global.txt"), "w") as handle:
        handle.write("%d %d %d %d\n" % (len(slots), len(lines), case.get("ready", 80), case.get("cycles", 400000)))
    result = subprocess.run(["vvp", "-n", binary, "+dir=%s" % workdir], cwd=workdir, capture_output=True,
                            text=True, timeout=3600)
    checks = []
    events = []
    events_path = os.path.join(workdir, "events.txt")
    if os.path.exists(events_path):
        with open(events_path) as handle:
            events = [line.split() for line in handle if line.strip()]
    timeout = any(event[0] == "TIMEOUT" for event in events)
    checks.append(("%s finishes" % case["name"], not timeout and bool(events), result.stdout[-300:]))

    actual = []
    entries_path = os.path.join(workdir, "entries.hex")
    if os.path.exists(entries_path):
        with open(entries_path) as handle:
            actual = [int(line, 16) for line in handle if line.strip()]
    start = 0
    for index, slot in enumerate(slots):
        expected = slot.entries()
        if flip and index == 0:
            expected[len(expected) // 2] ^= 1 << 9
        got = actual[start:start + len(expected)]
        start += len(expected)
        name = "%s slot %d" % (case["name"], index)
        mismatch = next((n for n, (a, b) in enumerate(zip(got, expected)) if a != b), None)
        ok = len(got) == len(expected) and mismatch is None
        note = "" if ok else "%d of %d entries, first mismatch at %s" % (len(got), len(expected), mismatch)
        if mismatch is not None:
            note += " got %07x expected %07x" % (got[mismatch], expected[mismatch])
        checks.append((name + " entries match grid(merged=True)", ok, note))
        beats_ok = slot.beats_from(got) == slot.slot.beats()
        checks.append((name + " beats match beats()", beats_ok, ""))

        spec = slot.spec
        late = spec.get("late")
        if slot.grant["ack_mode"] != ultx_model.ACK_RESERVED:
            continue
        done = [event for event in events if event[0] == "ACKDONE" and int(event[1]) == index]
        checks.append((name + " ack_done once", len(done) == 1, str(done)))
        merges = not late.get("absent") and late.get("q", 0) > 0
        merged = [event for event in events if event[0] == "MERGED" and int(event[1]) == index]
        checks.append((name + " stat_ack_merged %s" % ("once" if merges else "never"),
                       len(merged) == int(merges), str(merged)))
        if merges and spec.get("latency"):
            sent = [int(event[2]) for event in events if event[0] == "ACKSENT" and int(event[1]) == index]
            first = [int(event[2]) for event in events if event[0] == "FIRSTWRITE" and int(event[1]) == index]
            latency = first[0] if first else None
            ok = latency == LATE_ACK_CYCLES and bool(merged) and bool(sent) and int(merged[0][2]) == sent[0] + latency
            checks.append((name + " late_ack_cycles %s (table %d, limit %d)" % (latency, LATE_ACK_CYCLES,
                                                                               LATE_ACK_LIMIT), ok, ""))
        if merges and done:
            sent = [int(event[2]) for event in events if event[0] == "ACKSENT" and int(event[1]) == index]
            if sent:
                print("  %s: merge done %d cycles after the HARQ-ACK" % (name, int(done[0][2]) - sent[0]))
    return checks


def store_bench():
    sources = ([os.path.join(HERE, "tb_store.v")]
               + [os.path.join(RTL, name) for name in ("ultx_uci_store.v", "ultx_stream_window.v", "ultx_sram_256x64.v",
                                                "ultx_clock_gate.v")]
               + [os.path.join(MODELS, name) for name in ("asap7_cells.v", "fakeram_256x64.v")])
    return compile_bench("tb_store", "tb_store", sources)


def run_store_case(binary, name, seed, csi2_base, total_bits=60 * 64, flip=False):
    """Streams at full and mixed rate, then reserved-RE packing with late reads and a readback."""
    rng = random.Random("store-%s" % name)
    workdir = os.path.join(BUILD, "store_" + name)
    os.makedirs(workdir, exist_ok=True)
    ack = [rng.getrandbits(64) for _ in range(256)]
    csi = [rng.getrandbits(64) for _ in range(256)]
    entries = []
    packed = []
    total = 0
    while total < total_bits:
        nbits = min(2 * rng.randrange(1, 17), total_bits - total)
        bits = [rng.randrange(2) for _ in range(nbits)]
        read = rng.random() < 0.4
        previous = read and total + nbits >= 64 and rng.random() < 0.5
        entries.append(sum(bit << n for n, bit in enumerate(bits)) | nbits << 32 | int(previous) << 38 | int(read) << 39)
        packed.extend(bits)
        total += nbits
    for file_name, words, digits in (("ack.hex", ack, 16), ("csi.hex", csi, 16), ("rsv.hex", entries, 16)):
        with open(os.path.join(workdir, file_name), "w") as handle:
            handle.write("\n".join("%0*x" % (digits, word) for word in words) + "\n")
    with open(os.path.join(workdir, "options.hex"), "w") as handle:
        handle.write("%x\n%x\n%x\n%x\n" % (csi2_base, seed, len(entries), -(-total // 64)))
    subprocess.run(["vvp", "-n", binary, "+dir=%s" % workdir], cwd=workdir, capture_output=True, text=True,
                   timeout=600)
    log_path = os.path.join(workdir, "store.log")
    lines = []
    if os.path.exists(log_path):
        with open(log_path) as handle:
            lines = [line.split() for line in handle if line.strip()]

    def memory_bits(words, first):
        return [(words[(first + n // 64) % 256] >> (n % 64)) & 1 for n in range(64 * 256)]

    expected = [memory_bits(ack, 0), memory_bits(csi, 0), memory_bits(csi, csi2_base)]
    if flip:
        expected[1][100] ^= 1
    taken = [[], [], []]
    for line in lines:
        if line[0] == "T":
            stream, count, window = int(line[1]), int(line[2]), int(line[3], 16)
            taken[stream].extend((window >> n) & 1 for n in range(count))
    checks = []
    for stream, label in enumerate(("ack", "csi1", "csi2")):
        got = taken[stream]
        ok = len(got) > 64 * 8 and got == expected[stream][:len(got)]
        checks.append(("store %s %s stream, %d bits" % (name, label, len(got)), ok, ""))
    stalls = [int(line[1]) for line in lines if line[0] == "S"]
    checks.append(("store %s no stall at 32 bits a cycle" % name, stalls == [0], str(stalls)))
    queries = [(int(line[1]), int(line[2])) for line in lines if line[0] == "Q"]
    reads = [int(line[1], 16) for line in lines if line[0] == "R"]
    ok = len(queries) == len(reads) and len(reads) > 10
    for (address, written), data in zip(queries, reads):
        valid = min(written - 64 * address, 64)
        want = packed[64 * address: 64 * address + valid]
        if [(data >> n) & 1 for n in range(valid)] != want:
            ok = False
    checks.append(("store %s late reads of packed bits, %d reads" % (name, len(reads)), ok, ""))
    return checks


def cases():
    late1 = {"bits": [1], "q": 300}
    return [
        # one layer QPSK, d = 1 with 64 reserved REs a word, Q'_ACK below Q'_ACK,rvd
        {"name": "qpsk_dense_1bit", "slots": [
            {"prb": 20, "symbols": 6, "qm": 2, "layers": 1, "mask": [0, 4], "q_ack": 500, "q_csi1": 40,
             "late": late1, "ack_after_first": 0, "latency": True}]},
        # two layers 16QAM, 2 bits, HARQ-ACK while the next symbol is written
        {"name": "16qam_two_layers_2bit", "slots": [
            {"prb": 12, "symbols": 7, "qm": 4, "layers": 2, "mask": [1], "q_ack": 200,
             "late": {"bits": [1, 0], "q": 150}, "ack_after_first": 12, "latency": True}]},
        # 64QAM, whose words hold 21 REs, two layers, every reserved RE punctured
        {"name": "64qam_full", "slots": [
            {"prb": 9, "symbols": 5, "qm": 6, "layers": 2, "mask": [0], "q_ack": 160,
             "late": {"bits": [0, 1], "q": 160}, "ack_after_first": 3, "latency": True, "nre": [1, 2]}]},
        # 256QAM one layer, sparse reserved REs over several symbols
        {"name": "256qam_sparse", "slots": [
            {"prb": 30, "symbols": 8, "qm": 8, "layers": 1, "mask": [0], "q_ack": 500,
             "late": {"bits": [1], "q": 47}, "ack_after_first": 40, "latency": True, "nre": [1, 2, 3, 4]}]},
        # DMRS type 2 with data beside the DMRS, reserved REs over three symbols
        {"name": "dmrs_type2_multi", "slots": [
            {"prb": 6, "symbols": 10, "qm": 4, "layers": 1, "mask": [0, 5], "dmrs_type": 2, "cdm_groups": 1,
             "q_ack": 170, "late": {"bits": [1, 1], "q": 111}, "ack_after_first": 1, "latency": True}]},
        # type 1 with one CDM group: odd subcarriers of the DMRS symbol carry data
        {"name": "dmrs_type1_data", "slots": [
            {"prb": 5, "symbols": 6, "qm": 2, "layers": 2, "mask": [0, 3], "dmrs_type": 1, "cdm_groups": 1,
             "q_ack": 30, "late": {"bits": [0], "q": 29}, "ack_after_first": 5, "latency": True}]},
        # absent, Q'_ACK = 0, and a HARQ-ACK before slot_start
        {"name": "absent_zero_early", "slots": [
            {"prb": 4, "symbols": 4, "qm": 2, "layers": 1, "mask": [0], "q_ack": 20,
             "late": {"absent": True}, "ack_line": 10},
            {"prb": 4, "symbols": 4, "qm": 4, "layers": 1, "mask": [0], "q_ack": 20,
             "late": {"bits": [1], "q": 0}, "ack_line": 5},
            {"prb": 4, "symbols": 5, "qm": 2, "layers": 2, "mask": [0], "q_ack": 30,
             "late": {"bits": [1, 1], "q": 30}, "ack_line": "early"},
            {"prb": 3, "symbols": 4, "qm": 8, "layers": 1, "mask": [1], "q_ack": 10,
             "late": {"absent": True}, "ack_line": "early"}]},
        # HARQ-ACK before the first reserved symbol is assembled, then slots
        # without reserved REs in between
        {"name": "slot_sequence", "slots": [
            {"prb": 8, "symbols": 6, "qm": 4, "layers": 2, "mask": [0], "q_ack": 90,
             "late": {"bits": [0, 1], "q": 61}, "ack_line": 0, "ack_delay": 0},
            {"prb": 8, "symbols": 4, "qm": 2, "layers": 1, "mask": [0], "ack_mode": "none", "q_csi1": 30},
            {"prb": 6, "symbols": 6, "qm": 6, "layers": 1, "mask": [0, 3], "q_ack": 60,
             "late": {"bits": [1], "q": 33}, "ack_after_first": 2, "latency": True}]},
        # two layers 256QAM under a slow FIFO, HARQ-ACK right after the first
        # reserved symbol's last beat
        {"name": "256qam_two_layers_backpressure", "ready": 30, "slots": [
            {"prb": 10, "symbols": 6, "qm": 8, "layers": 2, "mask": [0, 4], "q_ack": 90, "q_csi1": 20,
             "late": {"bits": [0, 1], "q": 70}, "ack_after_first": 0, "ack_delay": 0, "latency": True}]},
        # 64QAM one layer, reserved REs spread with d > 1 and punctured with d' > 1
        {"name": "64qam_spread", "slots": [
            {"prb": 16, "symbols": 7, "qm": 6, "layers": 1, "mask": [0], "q_ack": 100, "q_csi1": 60,
             "q_csi2": 30, "late": {"bits": [1], "q": 31}, "ack_after_first": 7, "latency": True,
             "nre": [2, 3, 4]}]},
        # two layers 256QAM with every word of the ACK memory reserved
        # (16,384 raw bits), the HARQ-ACK after both reserved symbols
        {"name": "256qam_full_ack_memory", "slots": [
            {"prb": 43, "symbols": 3, "qm": 8, "layers": 2, "mask": [0], "q_ack": 1024,
             "late": {"bits": [1, 1], "q": 700}, "latency": True}]},
        # full 273-PRB symbol of reserved QPSK REs: the merge runs beside the readout
        {"name": "qpsk_273_prb", "ready": 100, "slots": [
            {"prb": 273, "symbols": 4, "qm": 2, "layers": 1, "mask": [0], "q_ack": 4000,
             "late": {"bits": [1, 0], "q": 3900}, "ack_after_first": 100, "latency": True}]},
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", help="run the cases whose name contains this text")
    parser.add_argument("--flip", action="store_true",
                        help="flip one expected bit of every case, to see the checks fail")
    args = parser.parse_args()

    checks = []
    binary = store_bench()
    if binary is None:
        checks.append(("store bench compiles", False, ""))
    elif not args.only or "store" in args.only:
        checks.extend(run_store_case(binary, "base0", 11, 0x50, flip=args.flip))
        checks.extend(run_store_case(binary, "base7", 5, 0x07, flip=args.flip))
        checks.extend(run_store_case(binary, "full", 3, 0x20, total_bits=64 * 256, flip=args.flip))
    binary = grid_bench()
    if binary is None:
        checks.append(("grid bench compiles", False, ""))
    else:
        for case in cases():
            if args.only and args.only not in case["name"]:
                continue
            checks.extend(run_grid_case(binary, case, flip=args.flip))

    passed = 0
    failed = 0
    for name, ok, note in checks:
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, ("  " + note) if note and not ok else ""))
        if ok:
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not checks else 0


if __name__ == "__main__":
    sys.exit(main())
