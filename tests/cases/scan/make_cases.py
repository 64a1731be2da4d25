#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent

# (case, fault, replacements in good_block.v)
CASES = [
    ("broken_link.v", "the second flop of chain 0 takes its scan input from an open net",
     [("    .SI(q_0));", "    .SI(q_open));")]),
    ("swapped_ports.v", "the two scan output buffers drive each other's port",
     [(".Y(scan_out[0]));", ".Y(scan_out[9]));"), (".Y(scan_out[1]));", ".Y(scan_out[0]));"),
      (".Y(scan_out[9]));", ".Y(scan_out[1]));")]),
    ("scan_enable_low.v", "the middle flop of chain 1 has its scan enable tied low",
     [("    .D(d_2),\n    .SE(enable),\n    .SI(q_3));", "    .D(d_2),\n    .SE(tie_low),\n    .SI(q_3));"),
      (" wire d_2;\n", " wire d_2;\n wire tie_low;\n"),
      (" FILLER_ASAP7_75t_R", " TIELOx1_ASAP7_75t_R tie_1 (.L(tie_low));\n FILLER_ASAP7_75t_R")]),
    ("open_clock.v", "the pclk flop of chain 0 has an open clock pin",
     [(".CLK(clknet_0_pclk),", ".CLK(clock_open),")]),
    ("loose_flop.v", "a scan flop that no chain reaches",
     [(" wire d_2;\n", " wire d_2;\n wire q_extra;\n"),
      (" BUFx2_ASAP7_75t_R data_buffer",
       " SDFHx1_ASAP7_75t_R \\flop_c$_DFF_P_  (.CLK(clknet_0_clk),\n    .QN(q_extra),\n    .D(data_in),\n"
       "    .SE(enable),\n    .SI(data_in));\n BUFx2_ASAP7_75t_R data_buffer")]),
    ("through_logic.v", "the last flop of chain 1 takes its scan input from a NAND gate",
     [("    .D(q_4),\n    .SE(enable),\n    .SI(q_4));", "    .D(q_4),\n    .SE(enable),\n    .SI(d_1));")]),
    ("loop.v", "chain 1 is closed on itself",
     [("    .SI(in_1));", "    .SI(q_5));")]),
    ("no_lockup.v", "chain 0 passes from clk to pclk without its lockup latch",
     [("    .SI(lockup_q));", "    .SI(q_1));"),
      (" DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clknet_0_clk),\n    .D(q_1),\n    .Q(lockup_q));\n", "")]),
    ("high_latch.v", "the lockup latch of chain 0 is open while clk is high",
     [("DLLx1_ASAP7_75t_R scan_lockup_0", "DHLx1_ASAP7_75t_R scan_lockup_0")]),
    ("unparsed.v", "an assign with an operator",
     [(" BUFx2_ASAP7_75t_R data_buffer (.A(q_5),\n    .Y(data_out));", " assign data_out = ~q_5;")]),
    ("unknown_cell.v", "a cell that has no model",
     [("NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_X")]),
]


def main():
    good = (HERE / "good_block.v").read_text()
    for case, fault, replacements in CASES:
        text = good
        for old, new in replacements:
            if old not in text:
                raise SystemExit(f"{case}: '{old}' is not in good_block.v")
            text = text.replace(old, new, 1)
        (HERE / case).write_text(f"// Made by make_cases.py from good_block.v: {fault}.\n" + text)


if __name__ == "__main__":
    main()
