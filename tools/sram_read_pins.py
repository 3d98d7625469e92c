#!/usr/bin/env python3
"""Put each SRAM of a gate netlist behind a wrapper that passes on only what
the memory reads.

An equivalence check compares a macro at its pins in every cycle. The memory
itself reads its address only in a cycle that reads or writes, and its data
and bit mask only in a cycle that writes, where the mask is set. A design
whose registers hold, rather than reload, the data of a cycle that doesn't
write thus differs at the data pins but not in what the memory stores or
returns. The wrapper gives the memory:

- memory enable: enable and (write or read);
- write and read enables: each with the memory enable;
- address: each bit with the memory enable above;
- bit mask: each bit with the write;
- data: each bit with its mask bit and the write.

The test pins pass unchanged. The wrapper is written of the kit's AND and OR
cells, and the memory keeps its instance name one level down (u_mem), so
that both designs of a check get the same wrapper and their memories pair
by name. The script refuses a netlist with another number of memories than
given, and a wrapper name that the netlist holds already.
"""

import argparse
import re
import sys

# macro: (wrapper, address bits, data bits)
MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": ("prase_sram_read_pins_512x64", 9, 64),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": ("prase_sram_read_pins_256x64", 8, 64),
}


def wrapper(macro, name, address_bits, data_bits):
    lines = [
        f"module {name}(A_DLY, A_ADDR, A_WEN, A_REN, A_MEN, A_BM, A_CLK, A_DIN, A_BIST_EN, A_BIST_ADDR,",
        "  A_BIST_WEN, A_BIST_REN, A_BIST_MEN, A_BIST_BM, A_BIST_CLK, A_BIST_DIN, A_DOUT);",
        "  input A_DLY, A_WEN, A_REN, A_MEN, A_CLK, A_BIST_EN, A_BIST_WEN, A_BIST_REN, A_BIST_MEN, A_BIST_CLK;",
        f"  input [{address_bits - 1}:0] A_ADDR, A_BIST_ADDR;",
        f"  input [{data_bits - 1}:0] A_BM, A_DIN, A_BIST_BM, A_BIST_DIN;",
        f"  output [{data_bits - 1}:0] A_DOUT;",
        "  wire write, read, write_or_read, access;",
        f"  wire [{address_bits - 1}:0] address;",
        f"  wire [{data_bits - 1}:0] mask, data;",
        "  sg13g2_and2_1 u_write (.A(A_MEN), .B(A_WEN), .X(write));",
        "  sg13g2_and2_1 u_read (.A(A_MEN), .B(A_REN), .X(read));",
        "  sg13g2_or2_1 u_write_or_read (.A(A_WEN), .B(A_REN), .X(write_or_read));",
        "  sg13g2_and2_1 u_access (.A(A_MEN), .B(write_or_read), .X(access));",
    ]
    for bit in range(address_bits):
        lines.append(f"  sg13g2_and2_1 u_address_{bit} (.A(A_ADDR[{bit}]), .B(access), .X(address[{bit}]));")
    for bit in range(data_bits):
        lines.append(f"  sg13g2_and2_1 u_mask_{bit} (.A(A_BM[{bit}]), .B(write), .X(mask[{bit}]));")
        lines.append(f"  sg13g2_and3_1 u_data_{bit} (.A(A_DIN[{bit}]), .B(A_BM[{bit}]), .C(write), .X(data[{bit}]));")
    lines += [
        f"  {macro} u_mem (.A_DLY(A_DLY), .A_ADDR(address), .A_WEN(write), .A_REN(read), .A_MEN(access),",
        "    .A_BM(mask), .A_CLK(A_CLK), .A_DIN(data), .A_BIST_EN(A_BIST_EN), .A_BIST_ADDR(A_BIST_ADDR),",
        "    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_BM(A_BIST_BM),",
        "    .A_BIST_CLK(A_BIST_CLK), .A_BIST_DIN(A_BIST_DIN), .A_DOUT(A_DOUT));",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--memories", type=int, required=True, help="number of SRAM instances that the netlist must hold")
    parser.add_argument("source", help="gate netlist")
    parser.add_argument("target", help="netlist with the wrappers")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    used = []
    count = 0
    for macro, (name, address_bits, data_bits) in MACROS.items():
        if re.search(r"\b" + name + r"\b", text):
            sys.exit(f"{args.source} holds {name} already")
        # an instance: the macro's name at the start of a line, then the
        # instance name (plain or escaped) and its pin list
        text, found = re.subn(r"^(\s*)" + macro + r"(\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\()",
                              r"\g<1>" + name + r"\g<2>", text, flags=re.M)
        if found:
            used.append((macro, name, address_bits, data_bits))
        count += found
    if count != args.memories:
        sys.exit(f"{args.source} holds {count} SRAM instances, not {args.memories}")
    if re.search(r"^\s*RM_IHPSG13\w*\s", text, re.M):
        sys.exit(f"{args.source} holds an SRAM of a kind that this script doesn't know")
    text += "\n" + "".join(wrapper(*entry) for entry in used)
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{args.target}: {count} SRAM instances behind their read pins")


if __name__ == "__main__":
    main()
