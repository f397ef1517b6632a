#!/usr/bin/env python3
"""Broken inputs for the checks"""

import argparse
import re
import sys


def read(path):
    with open(path) as file:
        return file.read()


def write(path, text):
    with open(path, "w") as file:
        file.write(text)
    print(f"bad input: wrote {path}")


def cell_text(netlist, pattern):
    """Start and end of the first instance whose name matches pattern."""
    match = re.search(r"^ \w+ \\?" + pattern + r"[^ ]* +\(", netlist, re.MULTILINE)
    if not match:
        sys.exit(f"bad input: no instance matches {pattern}")
    return match.start(), netlist.index(";", match.start())


def reset_flop(netlist_path, out_path):
    """Feed the reg_ack flip-flop from its own output, so that it never takes its reset value."""
    netlist = read(netlist_path)
    start, end = cell_text(netlist, r"u_regs_u_port_reg_ack")
    cell = netlist[start:end]
    output = re.search(r"\.QN\(([^)]*)\)", cell).group(1)
    write(out_path, netlist[:start] + re.sub(r"\.D\([^)]*\)", f".D({output})", cell) + netlist[end:])


def scan_cut(netlist_path, out_path):
    """Tie the scan input of one stitched flip-flop low, which cuts its chain."""
    netlist = read(netlist_path)
    stitched = [match for match in re.finditer(r"\.SI\(([^)]+)\)", netlist) if not match.group(1).startswith("scan_in")]
    if len(stitched) < 5000:
        sys.exit("bad input: too few stitched scan inputs")
    cut = stitched[4000]
    print(f"bad input: scan input on {cut.group(1)} tied low")
    write(out_path, netlist[:cut.start()] + ".SI(1'b0)" + netlist[cut.end():])


def garbled_hold_cell(netlist_path, out_path):
    """Drop the dot before the first pin of the first hold cell, so that its statement cannot be read."""
    netlist = read(netlist_path)
    start, end = cell_text(netlist, r"hold\d+")
    cell = netlist[start:end]
    if "(." not in cell:
        sys.exit("bad input: the first hold cell has no named pin")
    garbled = cell.replace("(.", "(", 1)
    print(f"bad input: {garbled.split(',')[0].strip()}")
    write(out_path, netlist[:start] + garbled + netlist[end:])


def short_core(def_path, out_path):
    """Drop the rows of the top 15% of the core, so the same cells fill a smaller core."""
    text = read(def_path)
    rows = [(int(match.group(1)), match) for match in re.finditer(r"^ROW \S+ \S+ \d+ (\d+) .*;\n", text, re.MULTILINE)]
    heights = sorted({y for y, _ in rows})
    cut = heights[int(len(heights) * 0.85)]
    kept = [match for y, match in rows if y >= cut]
    print(f"bad input: {len(kept)} rows at y >= {cut} dropped")
    for match in reversed(kept):
        text = text[:match.start()] + text[match.end():]
    write(out_path, text)


def more_slvt(def_path, out_path):
    """Move every second RVT or LVT cell to its SLVT twin, which takes the share to about half."""
    text = read(def_path)
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return match.group(0) if count % 2 else f"{match.group(1)}_ASAP7_75t_SL"

    text = re.sub(r"\b((?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_(R|L)\b", swap, text)
    print(f"bad input: {count // 2} cells moved to SLVT")
    write(out_path, text)


def drop_spares(def_path, out_path, pattern):
    """Remove spare cells whose names match pattern, with their net connections."""
    text = read(def_path)
    names = sorted(set(re.findall(r"^\s*- (" + pattern + r") \S+", text, re.MULTILINE)))
    if not names:
        sys.exit(f"bad input: no component matches {pattern}")
    for name in names:
        text = re.sub(r"^\s*- " + re.escape(name) + r" .*?;\n", "", text, flags=re.MULTILINE | re.DOTALL)
        text = re.sub(r" \( " + re.escape(name) + r" \S+ \)", "", text)
    print(f"bad input: removed {', '.join(names)}")
    write(out_path, text)


def early_clock(def_path, out_path):
    """Take one result register's clock pin off its leaf and onto the clock root net."""
    text = read(def_path)
    pin = r"( u_results\/head\[0\]$_SDFFE_PP0P_ CLK )"
    if pin not in text:
        sys.exit("bad input: the result register's clock pin is not in the DEF")
    text = text.replace(" " + pin, "", 1)
    root = re.search(r"^\s*- clk \( PIN clk \)", text, re.MULTILINE)
    if not root:
        sys.exit("bad input: no net clk")
    text = text[:root.end()] + " " + pin + text[root.end():]
    print("bad input: u_results/head[0] clocked from the root net clk")
    write(out_path, text)


def early_macro_clock(def_path, out_path):
    """Take the decoder's 128x64 memory off its macro clock branch and onto the output of the decoder's clock gate."""
    text = read(def_path)
    pin = r"( u_decoder\/u_llr_mem_c\/u_macro clk )"
    gate = r"( u_cg_decoder\/u_cell GCLK )"
    if pin not in text:
        sys.exit("bad input: the clock pin of u_decoder/u_llr_mem_c is not in the DEF")
    if gate not in text:
        sys.exit("bad input: the output of u_cg_decoder is on no net")
    text = text.replace(" " + pin, "", 1)
    text = text.replace(gate, gate + " " + pin, 1)
    print("bad input: u_decoder/u_llr_mem_c clocked from the output of u_cg_decoder")
    write(out_path, text)


def m1_wire(def_path, out_path):
    """Add an M1 segment beside the first VIA12 landing of the tie-rule net."""
    text = read(def_path)
    match = re.search(r"^\s*- u_decoder\\?/u_select\\?/tie_agree_first .*?;\n", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit("bad input: no routed net u_decoder/u_select/tie_agree_first")
    via = re.search(r"NEW M1 \( (\d+) (\d+) \) VIA12", match.group(0))
    if not via:
        sys.exit("bad input: the tie-rule net has no VIA12 landing")
    x, y = int(via.group(1)), int(via.group(2))
    segment = f"\n      NEW M1 ( {x} {y} ) ( {x} {y + 216} )"
    position = match.start() + via.end()
    print(f"bad input: M1 wire added to u_decoder/u_select/tie_agree_first at ({x}, {y})")
    write(out_path, text[:position] + segment + text[position:])


def toggling_idle(saif_path, out_path, period_ps):
    """Make every net of the idle activity toggle once a clk period."""
    text = read(saif_path)
    duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
    toggles = duration // period_ps
    half = duration // 2
    text = re.sub(r"\(T0 \d+\) \(T1 \d+\)", f"(T0 {half}) (T1 {duration - half})", text)
    text = re.sub(r"\(TC \d+\)", f"(TC {toggles})", text)
    print(f"bad input: every net toggles {toggles} times in {duration} ps")
    write(out_path, text)


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of a check's input.")
    parser.add_argument("kind")
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--period-ps", type=int, default=1250, help="clk period for the idle activity (1250)")
    arguments = parser.parse_args()
    makers = {
        "reset": reset_flop,
        "scan": scan_cut,
        "utilization": short_core,
        "slvt": more_slvt,
        "spare-cluster": lambda source, out: drop_spares(source, out, r"spare_60_\w+"),
        "spare-inverter": lambda source, out: drop_spares(source, out, r"spare_60_inv_b"),
        "clock": early_clock,
        "macro-lead": early_macro_clock,
        "m1-wire": m1_wire,
        "hold-statement": garbled_hold_cell,
        "idle": lambda source, out: toggling_idle(source, out, arguments.period_ps),
    }
    if arguments.kind not in makers:
        parser.error(f"kind must be one of {', '.join(makers)}")
    makers[arguments.kind](arguments.source, arguments.out)


if __name__ == "__main__":
    main()
