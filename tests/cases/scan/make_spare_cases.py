#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent

SPARES = (" TIELOx1_ASAP7_75t_R spare_g00_tie (.L(spare_g00_low));\n"
          " SDFHx1_ASAP7_75t_R spare_g00_flop_0 (.CLK(spare_g00_low),\n    .QN(),\n    .D(spare_g00_low),\n"
          "    .SE(spare_g00_low),\n    .SI(spare_g00_low));\n BUFx2_ASAP7_75t_R data_buffer")

# (case, what it holds, replacements in good_block.v)
CASES = [
    ("spare_apart.v", "a spare flop with every input on its tie cell and its output open",
     [(" wire d_2;\n", " wire d_2;\n wire spare_g00_low;\n"), (" BUFx2_ASAP7_75t_R data_buffer", SPARES)]),
    ("spare_on_chain.v", "a spare flop clocked and stitched into chain 1 between its second and third flop",
     [(" wire d_2;\n", " wire d_2;\n wire spare_g00_low;\n wire q_spare;\n"),
      (" BUFx2_ASAP7_75t_R data_buffer",
       SPARES.replace(".CLK(spare_g00_low)", ".CLK(clknet_0_clk)").replace(".QN(),", ".QN(q_spare),")
       .replace(".SE(spare_g00_low)", ".SE(enable)").replace(".SI(spare_g00_low)", ".SI(q_4)")),
      ("    .D(q_4),\n    .SE(enable),\n    .SI(q_4));", "    .D(q_4),\n    .SE(enable),\n    .SI(q_spare));")]),
]


def main():
    good = (HERE / "good_block.v").read_text()
    for case, holds, replacements in CASES:
        text = good
        for old, new in replacements:
            if old not in text:
                raise SystemExit(f"{case}: '{old}' is not in good_block.v")
            text = text.replace(old, new, 1)
        (HERE / case).write_text(f"// Made by make_spare_cases.py from good_block.v: {holds}.\n" + text)


if __name__ == "__main__":
    main()
