# Excerpt of the sign-off antenna report of ECO round 03: the nets, pins and lines that broke a rule.
# Made by make eco-round from the quick sign-off run; flow/eco.tcl puts a diode or a buffer at each pin.
Net: net26378
  Pin:   u_line.g_segment\[1\].g_bank\[0\].sram.macro/din0[7] (sky130_sram_2kbyte_1rw1r_32x512_8)
      Required ratio: 3478.04 (Side area) (VIOLATED)
