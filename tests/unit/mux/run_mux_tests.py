#!/usr/bin/env python3
"""Unit test of ultx_mux, ultx_scrambler and ultx_sch_buffer against the reference model.

Usage: run_mux_tests.py [--only NAME] [--corrupt] [--keep]

Each case drives one or more slots through the multiplexer and the
shared-channel buffer, collects the assembly beats, the reserved-RE bits
and the reserved layout, and compares them with the model's
distribution() and grid(merged=False). --corrupt flips one expected grid
bit in every case, which must make every case fail.
"""

import argparse
import concurrent.futures
import os
import random
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(REPO, "model"))

import nr_phy  # noqa: E402
import ultx_model  # noqa: E402

BUILD = os.path.join(os.environ.get("ULTX_BUILD", "/var/cache/ultx-build"), "mux", "unit")
SLOT_FIELDS = 24
STREAM_TAGS = {"data": 0, "ack": 1, "csi1": 2, "csi2": 3}

SOURCES = [
    "tests/unit/mux/tb_mux.v",
    "tests/unit/mux/tb_bit_stream.v",
    "rtl/ultx_mux.v",
    "rtl/ultx_mux_plan.v",
    "rtl/ultx_mux_select.v",
    "rtl/ultx_scrambler.v",
    "rtl/ultx_sch_buffer.v",
    "rtl/ultx_stream_window.v",
    "rtl/ultx_sram_256x128.v",
    "rtl/ultx_clock_gate.v",
    "tb/models/asap7_cells.v",
    "tb/models/fakeram_256x128.v",
]


def compile_bench(lanes):
    image = os.path.join(BUILD, "tb_mux_%d.vvp" % lanes)
    command = ["iverilog", "-g2005", "-s", "tb_mux", "-P", "tb_mux.LANES=%d" % lanes, "-o", image]
    command += [os.path.join(REPO, path) for path in SOURCES]
    subprocess.run(command, check=True)
    return image


# stream contents

def counter_bits(tag, count):
    bits = []
    index = 0
    while len(bits) < count:
        word = (tag << 12) | (index & 0xFFF)
        bits.extend((word >> bit) & 1 for bit in range(16))
        index += 1
    return bits[:count]


def stream_bits(name, count, pattern, source):
    if pattern == "counter":
        return counter_bits(STREAM_TAGS[name], count)
    return [source.getrandbits(1) for _ in range(count)]


def words_of(bits):
    padded = list(bits) + [0] * (-len(bits) % 64)
    words = []
    for start in range(0, len(padded), 64):
        value = 0
        for bit in range(64):
            value |= padded[start + bit] << bit
        words.append(value)
    return words


class SlotCase:
    """One slot: grant, stream contents, shared-channel beats and what to expect."""

    def __init__(self, grant, pattern="counter", sch_delta=0, gap=4, seed=1):
        source = random.Random("mux-%d" % seed)
        self.grant = grant
        layout = ultx_model.Layout(ultx_model.normalize_grant(grant))
        sizes = layout.sizes
        self.coded = {name: stream_bits(name, sizes[name], pattern, source) for name in ("ack", "csi1", "csi2")}
        g_sch = layout.g_sch

        # beats as sent, with an early or late sch_tlast
        sent_bits = stream_bits("data", g_sch, pattern, source)
        expected_beats = -(-g_sch // 64)
        beat_count = max(1, expected_beats + sch_delta) if expected_beats else 0
        filler = [source.getrandbits(1) for _ in range(beat_count * 64)]
        stream = (sent_bits + filler)[:beat_count * 64]
        self.beats = [(word, int(index == beat_count - 1)) for index, word in enumerate(words_of(stream))]
        received = stream[:min(beat_count, expected_beats) * 64][:g_sch]
        self.sch_bits = received + [0] * (g_sch - len(received))
        self.stream_errors = int(beat_count != expected_beats)

        self.slot = ultx_model.Slot(grant, ack_coded=self.coded["ack"] if sizes["ack"] else None,
                                    csi1_coded=self.coded["csi1"] if sizes["csi1"] else None,
                                    csi2_coded=self.coded["csi2"] if sizes["csi2"] else None,
                                    sch_bits=self.sch_bits)
        self.layout = self.slot.layout
        self.gap = gap

    def config(self, bases, first_beat):
        g = self.slot.grant
        c_init = g["n_rnti"] * (1 << 15) + g["n_id"]
        sizes = self.layout.sizes
        return [
            g["prb_count"], g["symbols"], g["qm"], int(g["layers"] == 2), int(g["dmrs_type"] == 2),
            g["cdm_groups"], g["dmrs_mask"], c_init, g["ack_mode"], g["q_ack"], g["q_csi1"],
            g["q_csi2"], self.layout.g_sch, bases["ack"], bases["csi1"], bases["csi2"],
            sizes["ack"], sizes["csi1"], sizes["csi2"], self.gap, first_beat,
        ]

    # expected results

    def expected_layers(self, corrupt=False):
        bits = self.slot.layer_bits(merged=False)
        if corrupt and bits:
            key = sorted(bits)[0]
            bits[key] = list(bits[key])
            bits[key][0] ^= 1
        return bits

    def expected_reserved(self):
        """Raw c(i) of every reserved RE in order, and each reserved symbol's count and step."""
        layout = self.layout
        B = layout.B
        c = nr_phy.gold(self.slot.c_init, layout.g_total)
        bits = []
        layouts = []
        offset = 0
        for symbol in range(layout.symbols):
            chosen = layout.reserved.get(symbol, [])
            for k in chosen:
                position = layout.data_subcarriers[symbol].index(k)
                bits.extend(c[offset + position * B: offset + (position + 1) * B])
            if chosen:
                step = chosen[1] - chosen[0] if len(chosen) > 1 else layout.subcarriers
                layouts.append((symbol, len(chosen), step))
            offset += len(layout.data_subcarriers[symbol]) * B
        return bits, layouts


class Case:
    def __init__(self, name, slots, lanes=4, asm_ready=100, rsv_ready=100, stall=0, tvalid=100,
                 seed=1, cycle_limit=None, reset_at=None):
        self.name = name
        self.slots = slots
        self.lanes = lanes
        self.knobs = {"asm_ready": asm_ready, "rsv_ready": rsv_ready, "stall": stall, "tvalid": tvalid,
                      "seed": seed}
        self.cycle_limit = cycle_limit
        if reset_at is not None:
            self.knobs["reset_at"] = reset_at


def write_inputs(case, directory):
    streams = {"ack": [], "csi1": [], "csi2": []}
    config = [len(case.slots)]
    beats = []
    for slot in case.slots:
        bases = {}
        for name in streams:
            bases[name] = len(streams[name])
            streams[name].extend(words_of(slot.coded[name]) + [0, 0])
        fields = slot.config(bases, len(beats))
        config.extend(fields + [0] * (SLOT_FIELDS - len(fields)))
        beats.extend(slot.beats)
    config.extend([0] * (1 + SLOT_FIELDS * (len(case.slots) + 1) - len(config)))
    config[1 + SLOT_FIELDS * len(case.slots) + 20] = sum(len(slot.beats) for slot in case.slots)
    config.extend([0] * (1000 - len(config)))
    config.append(len(beats))
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        handle.write("\n".join("%08x" % value for value in config) + "\n")
    for name, words in streams.items():
        with open(os.path.join(directory, name + ".hex"), "w") as handle:
            handle.write("\n".join("%016x" % value for value in words + [0, 0]) + "\n")
    with open(os.path.join(directory, "sch.hex"), "w") as handle:
        for data, last in beats:
            handle.write("%016x\n%016x\n" % (data, last))
        handle.write("0\n0\n")


def bits_of(value, count):
    return [(value >> bit) & 1 for bit in range(count)]


def check_slot(slot, lines, lanes, corrupt):
    """Problems found in one slot's output lines."""
    problems = []
    layout = slot.layout
    qm = layout.qm
    layers = layout.layers
    per_cycle = lanes // layers

    got = {}
    order = []
    last_seen = {}
    last_cycles = []
    for fields in lines:
        if fields[0] != "A":
            continue
        cycle, symbol, nre, last = (int(value) for value in fields[1:5])
        layer_values = [int(fields[5], 16), int(fields[6], 16)]
        if not 1 <= nre <= per_cycle:
            problems.append("beat with %d REs at cycle %d" % (nre, cycle))
        if not order or order[-1] != symbol:
            if symbol in got:
                problems.append("symbol %d assembled twice" % symbol)
            order.append(symbol)
        if last_seen.get(symbol):
            problems.append("beat after asm_last in symbol %d" % symbol)
        last_seen[symbol] = bool(last)
        if last:
            last_cycles.append(cycle)
        for layer in range(layers):
            got.setdefault((symbol, layer), []).extend(bits_of(layer_values[layer], nre * qm))

    expected = slot.expected_layers(corrupt)
    expected_symbols = sorted({symbol for symbol, _ in expected})
    if order != expected_symbols:
        problems.append("symbols %s, expected %s" % (order, expected_symbols))
    if not all(last_seen.get(symbol) for symbol in order):
        problems.append("a symbol without asm_last")

    # grid words against grid(merged=False), first difference located by RE
    grid = slot.slot.grid(merged=False)
    if corrupt:
        grid = {}
        for key, bits in expected.items():
            words = [0] * -(-len(bits) // (qm * (128 // qm)))
            per_word = 128 // qm
            for re in range(len(bits) // qm):
                value = sum(bits[re * qm + bit] << bit for bit in range(qm))
                words[re // per_word] |= value << ((re % per_word) * qm)
            grid[key] = words
    labels = slot.slot.distribution(merged=False)
    for key in sorted(expected):
        bits = got.get(key, [])
        per_word = 128 // qm
        words = [0] * -(-len(bits) // (qm * per_word))
        for re in range(len(bits) // qm):
            value = sum(bits[re * qm + bit] << bit for bit in range(qm))
            words[re // per_word] |= value << ((re % per_word) * qm)
        if words != grid[key]:
            symbol, layer = key
            want = expected[key]
            where = next((index for index in range(min(len(bits), len(want))) if bits[index] != want[index]),
                         min(len(bits), len(want)))
            re = where // qm
            subcarriers = layout.data_subcarriers[symbol]
            label = labels[symbol][subcarriers[re]] if re < len(subcarriers) else "none"
            problems.append("symbol %d layer %d: %d bits, expected %d; first difference at RE %d (%s)"
                            % (symbol, layer, len(bits), len(want), re, label))

    # reserved REs
    rsv_bits = []
    for fields in lines:
        if fields[0] == "R":
            count = int(fields[2])
            rsv_bits.extend(bits_of(int(fields[3], 16), count))
    want_bits, want_layouts = slot.expected_reserved()
    if rsv_bits != want_bits:
        problems.append("reserved bits: %d sent, %d expected, equal %s"
                        % (len(rsv_bits), len(want_bits), rsv_bits == want_bits[:len(rsv_bits)]))
    layouts = [tuple(int(value) for value in fields[2:5]) for fields in lines if fields[0] == "S"]
    if layouts != want_layouts:
        problems.append("reserved layout %s, expected %s" % (layouts, want_layouts))
    first = [int(fields[1], 16) for fields in lines if fields[0] == "F"]
    want_first = sum(bit << index for index, bit in enumerate(want_bits[:layout.B]))
    if first != [want_first]:
        problems.append("rsv_first_bits %s, expected %x" % (["%x" % value for value in first], want_first))

    # streams used up exactly, errors flagged
    positions = [tuple(int(value) for value in fields[1:4]) for fields in lines if fields[0] == "P"]
    sizes = layout.sizes
    if positions != [(sizes["ack"], sizes["csi1"], sizes["csi2"])]:
        problems.append("stream positions %s, expected %s" % (positions, (sizes["ack"], sizes["csi1"], sizes["csi2"])))
    errors = sum(1 for fields in lines if fields[0] == "E")
    if errors != slot.stream_errors:
        problems.append("sch_err pulsed %d times, expected %d" % (errors, slot.stream_errors))

    # stat_mux_sym: one interval per symbol, ending at its last transfer
    intervals = [(int(fields[1]), int(fields[2])) for fields in lines if fields[0] == "M"]
    transfers = [int(fields[1]) for fields in lines if fields[0] == "L"]
    if [end for _, end in intervals] != transfers or transfers != last_cycles:
        problems.append("stat_mux_sym intervals %s against last transfers %s" % (intervals, last_cycles))
    return problems, intervals


def run_case(case, image, corrupt=False, keep=False):
    directory = os.path.join(BUILD, "cases", case.name)
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)
    write_inputs(case, directory)
    limit = 30000 + sum(8 * slot.layout.g_total // slot.layout.qm // case.lanes * max(1, 100 // max(1, min(
        case.knobs["asm_ready"], case.knobs["tvalid"], 100 - case.knobs["stall"]))) + 200 * slot.layout.symbols
        for slot in case.slots)
    arguments = ["+%s=%d" % (key, value) for key, value in case.knobs.items()] + ["+timeout=%d" % limit]
    result = subprocess.run(["vvp", "-n", image] + arguments, cwd=directory, capture_output=True, text=True)
    problems = []
    if result.returncode != 0:
        problems.append("simulator exit %d: %s" % (result.returncode, result.stderr.strip()[-300:]))
    try:
        with open(os.path.join(directory, "out.txt")) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError:
        lines = []
    problems += ["testbench: " + " ".join(fields) for fields in lines if fields[0] in ("X", "T")]

    # split the output at every mux_done
    groups = []
    current = []
    checked = list(case.slots)
    for fields in lines:
        if fields[0] == "Z":
            checked.pop(int(fields[2]) - (len(case.slots) - len(checked)))
            current = []
        elif fields[0] == "D":
            current.append(fields)
            groups.append(current)
            current = []
        elif fields[0] != "B":
            current.append(fields)
    if "reset_at" in case.knobs and len(checked) == len(case.slots):
        problems.append("the reset did not fall inside a slot")
    if len(groups) != len(checked):
        problems.append("%d of %d slots finished" % (len(groups), len(checked)))
    figures = []
    for index, (slot, group) in enumerate(zip(checked, groups)):
        found, intervals = check_slot(slot, group, case.lanes, corrupt)
        problems += ["slot %d: %s" % (index, text) for text in found]
        figures.append(intervals)
    beats = [fields for fields in lines if fields[0] == "B"]
    if beats and beats[0][1] != beats[0][2]:
        problems.append("%s of %s shared-channel beats taken" % (beats[0][1], beats[0][2]))
    if case.cycle_limit is not None and figures and figures[0]:
        start, end = figures[0][-1]
        cycles = end - start + 1
        print("FIGURE mux_symbol_cycles %d (%s)" % (cycles, case.name))
        if cycles > case.cycle_limit:
            problems.append("symbol took %d multiplexer cycles, limit %d" % (cycles, case.cycle_limit))
    if not problems and not keep:
        shutil.rmtree(directory, ignore_errors=True)
    return problems


# cases

def grant(prb, symbols, qm, layers, mask, dmrs_type=1, cdm_groups=2, ack_mode="none", q_ack=0, q_csi1=0,
          q_csi2=0, n_rnti=0x4321, n_id=517):
    return {"prb_count": prb, "symbols": symbols, "qm": qm, "layers": layers, "dmrs_mask": mask,
            "dmrs_type": dmrs_type, "cdm_groups": cdm_groups, "ack_mode": ack_mode, "q_ack": q_ack,
            "q_csi1": q_csi1, "q_csi2": q_csi2, "n_rnti": n_rnti, "n_id": n_id}


def random_grant(source):
    while True:
        prb = source.choice([1, 2, 3, 4, 5, 7, 11, 16, 25, 33, source.randint(1, 60)])
        symbols = source.randint(1, 14)
        dmrs_type, cdm_groups = source.choice([(1, 1), (1, 2), (2, 1), (2, 2), (2, 3)])
        mask = 0
        while mask == 0:
            mask = sum(1 << symbol for symbol in range(symbols) if source.random() < 0.25)
        layers = source.choice([1, 2])
        qm = source.choice([2, 4, 6, 8])
        free = 12 * prb * (symbols - bin(mask).count("1"))
        ack_mode = source.choice(["none", "reserved", "coded"])
        q_ack = source.randint(1, max(1, free // 3)) if ack_mode != "none" else 0
        q_csi1 = source.choice([0, source.randint(1, max(1, free // 3))])
        q_csi2 = source.choice([0, source.randint(1, max(1, free // 3))]) if q_csi1 else 0
        candidate = grant(prb, symbols, qm, layers, mask, dmrs_type, cdm_groups, ack_mode, q_ack, q_csi1, q_csi2,
                          n_rnti=source.randint(0, 65535), n_id=source.randint(0, 1023))
        normalized = ultx_model.normalize_grant(candidate)
        if ultx_model.check_grant(normalized):
            continue
        try:
            ultx_model.Layout(normalized)
        except ultx_model.GrantRejected:
            continue
        return candidate


def directed_cases():
    cases = []
    mask_2_11 = (1 << 2) | (1 << 11)

    def add(name, grants, **knobs):
        slots = [SlotCase(item, seed=len(cases) * 10 + index) for index, item in enumerate(grants)]
        cases.append(Case(name, slots, **knobs))

    add("qpsk_1layer_data_only", [grant(10, 14, 2, 1, mask_2_11)])
    add("16qam_1layer_csi1", [grant(8, 12, 4, 1, 0b100, q_csi1=150)])
    add("64qam_1layer_csi1_csi2", [grant(6, 14, 6, 1, 0b1000_0000_0100, q_csi1=100, q_csi2=300)])
    add("256qam_1layer_coded_ack_csi", [grant(5, 10, 8, 1, 0b100, ack_mode="coded", q_ack=70, q_csi1=90,
                                              q_csi2=200)])
    add("qpsk_2layer_reserved_csi", [grant(12, 14, 2, 2, mask_2_11, ack_mode="reserved", q_ack=40, q_csi1=200,
                                           q_csi2=500)])
    add("16qam_2layer_coded_ack_type2_cdm1", [grant(9, 13, 4, 2, 0b10_0000_0001, dmrs_type=2, cdm_groups=1,
                                                    ack_mode="coded", q_ack=120, q_csi1=60)])
    add("64qam_2layer_reserved_type2_cdm2", [grant(7, 14, 6, 2, mask_2_11, dmrs_type=2, cdm_groups=2,
                                                   ack_mode="reserved", q_ack=9, q_csi2=0, q_csi1=33)])
    add("256qam_2layer_type1_cdm1_csi", [grant(4, 11, 8, 2, 0b100_0000_0001, dmrs_type=1, cdm_groups=1,
                                               q_csi1=70, q_csi2=41)])
    add("type2_cdm3_no_dmrs_data", [grant(3, 8, 4, 1, 0b1001, dmrs_type=2, cdm_groups=3, ack_mode="coded",
                                          q_ack=20, q_csi1=20, q_csi2=20)])
    add("dense_one_prb_small_steps", [grant(1, 14, 2, 1, 0b100, ack_mode="coded", q_ack=17, q_csi1=40,
                                            q_csi2=35)])
    add("steps_two_to_seven", [grant(2, 9, 4, 1, 0b1, ack_mode="reserved", q_ack=11, q_csi1=29, q_csi2=13)])
    add("reserved_fills_symbols", [grant(2, 6, 8, 2, 0b1, ack_mode="reserved", q_ack=60, q_csi1=10)])
    add("back_pressure_everywhere", [grant(6, 14, 4, 2, mask_2_11, ack_mode="reserved", q_ack=50, q_csi1=120,
                                           q_csi2=140)], asm_ready=40, rsv_ready=30, stall=30, tvalid=50, seed=7)
    add("back_pressure_coded", [grant(5, 12, 6, 1, 0b10000100, ack_mode="coded", q_ack=80, q_csi1=100,
                                      q_csi2=60)], asm_ready=60, stall=50, tvalid=30, seed=8)
    add("two_slots_back_to_back", [grant(4, 10, 2, 1, 0b100, q_csi1=30),
                                   grant(6, 14, 8, 2, mask_2_11, ack_mode="reserved", q_ack=30, q_csi1=20)],
        tvalid=70, seed=9)

    # shared-channel stream shorter and longer than G_SCH
    short = SlotCase(grant(3, 7, 4, 1, 0b10, q_csi1=20), sch_delta=-3, seed=501)
    cases.append(Case("sch_stream_short", [short]))
    short_even = SlotCase(grant(3, 7, 4, 1, 0b10, q_csi1=20), sch_delta=-4, seed=504)
    cases.append(Case("sch_stream_short_other_parity", [short_even]))
    long = SlotCase(grant(3, 7, 4, 2, 0b10, q_csi1=20), sch_delta=4, seed=502)
    follow = SlotCase(grant(2, 5, 2, 1, 0b1), seed=503)
    cases.append(Case("sch_stream_long_then_next_slot", [long, follow], tvalid=80))

    # core reset in the middle of a slot, then the next slot from a clean start
    aborted = SlotCase(grant(8, 14, 4, 2, mask_2_11, ack_mode="reserved", q_ack=30, q_csi1=60, q_csi2=80),
                       seed=701)
    after = SlotCase(grant(5, 12, 6, 1, 0b100, ack_mode="coded", q_ack=40, q_csi1=50), seed=702)
    cases.append(Case("reset_in_mid_slot", [aborted, after], reset_at=400, tvalid=90, asm_ready=80))

    # 273-PRB two-layer 256QAM symbol: DMRS symbol 0 has no data, symbol 1 is measured
    big = SlotCase(grant(273, 2, 8, 2, 0b1, ack_mode="coded", q_ack=300, q_csi1=300, q_csi2=600), seed=600,
                   gap=2)
    cases.append(Case("symbol_273prb_2layer_256qam_cycles", [big], cycle_limit=1650))
    return cases


def random_cases(count, lanes, seed):
    source = random.Random("random-mux-%d-%d" % (lanes, seed))
    cases = []
    for index in range(count):
        item = random_grant(source)
        slots = [SlotCase(item, pattern="random", seed=seed * 1000 + index, gap=source.randint(1, 30))]
        knobs = {}
        if source.random() < 0.5:
            knobs = {"asm_ready": source.randint(30, 100), "rsv_ready": source.randint(30, 100),
                     "stall": source.randint(0, 40), "tvalid": source.randint(30, 100)}
        cases.append(Case("random_l%d_%02d" % (lanes, index), slots, lanes=lanes, seed=index + 1, **knobs))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", help="run the cases whose name contains this text")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit in every case")
    parser.add_argument("--keep", action="store_true", help="keep the case folders of passing cases")
    parser.add_argument("--random", type=int, default=24, help="random cases at LANES = 4")
    arguments = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    cases = directed_cases() + random_cases(arguments.random, 4, 1)
    cases += random_cases(4, 2, 2) + random_cases(4, 8, 3)
    if arguments.only:
        cases = [case for case in cases if arguments.only in case.name]
    images = {lanes: compile_bench(lanes) for lanes in sorted({case.lanes for case in cases})}

    passed = 0
    failed = 0
    workers = max(1, min(8, (os.cpu_count() or 2) - 1))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(lambda case: run_case(case, images[case.lanes], arguments.corrupt, arguments.keep),
                                cases))
    for case, problems in zip(cases, results):
        if problems:
            failed += 1
            print("FAIL %s" % case.name)
            for text in problems[:6]:
                print("    " + text)
        else:
            passed += 1
            print("PASS %s" % case.name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not cases else 0


if __name__ == "__main__":
    sys.exit(main())
