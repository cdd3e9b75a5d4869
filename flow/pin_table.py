#!/usr/bin/env python3
# =============================================================================
# pin_table.py: pin map table of the hand-off abstract
# =============================================================================
#
# pin_table.py LEF prints, in the integration notes' table format, each
# port's edge, direction, width, layer and position: the centre of a single
# pin and the span of a bus's pin centres, along the edge from the die's
# south-west corner. A bus whose bits lie on more than one layer or edge is
# printed once for each.

import re
import sys

ORDER = [
    "fill_req_valid", "fill_req_ready", "fill_req_addr", "fill_req_len",
    "fill_rsp_valid", "fill_rsp_ready", "fill_rsp_data", "fill_rsp_last",
    "out_valid", "out_ready", "out_pixel", "out_sof", "out_eob", "out_eof",
    "clk_mem", "clk_cfg", "clk_scan", "rst_mem_n", "rst_cfg_n",
    "cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata",
    "scan_mode", "scan_en", "scan_in", "scan_out",
]
EDGES = ["north", "east", "west", "south"]


def read_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"pin_table: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if "USE SIGNAL" not in body:
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        layer = re.search(r"LAYER (\S+) ;", body).group(1)
        rect = [float(v) for v in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body).groups()]
        x = (rect[0] + rect[2]) / 2
        y = (rect[1] + rect[3]) / 2
        if rect[3] >= height - 1e-6:
            edge, position = "north", x
        elif rect[1] <= 1e-6:
            edge, position = "south", x
        elif rect[0] <= 1e-6:
            edge, position = "west", y
        elif rect[2] >= width - 1e-6:
            edge, position = "east", y
        else:
            sys.exit(f"pin_table: {name} is not on the die edge")
        port = re.sub(r"\[\d+\]$", "", name)
        bit = re.search(r"\[(\d+)\]$", name)
        pins.append((port, int(bit.group(1)) if bit else None, direction, layer, edge, position))
    return pins


def bit_ranges(indices):
    ranges = []
    for index in sorted(indices, reverse=True):
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py LEF")
    pins = read_pins(sys.argv[1])
    ports = sorted({pin[0] for pin in pins})
    unknown = [port for port in ports if port not in ORDER]
    if unknown:
        sys.exit(f"pin_table: ports not in the table order: {unknown}")

    rows = []
    for port in ORDER:
        bits = [pin for pin in pins if pin[0] == port]
        if not bits:
            sys.exit(f"pin_table: no pin of {port}")
        groups = {}
        for pin in bits:
            groups.setdefault((pin[4], pin[3]), []).append(pin)
        for (edge, layer), group in sorted(groups.items(), key=lambda item: EDGES.index(item[0][0])):
            direction = "in" if group[0][2] == "INPUT" else "out"
            if group[0][1] is None:
                label, position = f"``{port}``", f"{group[0][5]:.2f}"
            else:
                indices = sorted(pin[1] for pin in group)
                total = max(pin[1] for pin in bits) + 1
                if len(indices) == total:
                    label = f"``{port}[{total - 1}:0]``"
                else:
                    label = f"``{port}[{bit_ranges(indices)}]``"
                low = min(pin[5] for pin in group)
                high = max(pin[5] for pin in group)
                position = f"{group[0][5]:.2f}" if len(group) == 1 else f"{low:.2f} to {high:.2f}"
            rows.append((edge, label, direction, str(len(group)), layer, position))

    header = ("Edge", "Port", "Dir", "Width", "Layer", "Position (um)")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(6)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    counts = {edge: sum(1 for pin in pins if pin[4] == edge) for edge in EDGES}
    print(f"\n{len(pins)} signal pins: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))


if __name__ == "__main__":
    main()
