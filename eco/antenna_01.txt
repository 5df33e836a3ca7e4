# Excerpt of the sign-off antenna report of ECO round 01: the nets, pins and lines that broke a rule.
# Made by make eco-round from the quick sign-off run; flow/eco.tcl puts a diode or a buffer at each pin.
Net: net15645
  Pin:   u_line.g_segment\[3\].g_bank\[0\].sram.read_data\[5\]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
      Required ratio: 3308.48 (Side area) (VIOLATED)
Net: net15655
  Pin:   u_line.g_segment\[3\].g_bank\[0\].sram.read_data\[18\]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
      Required ratio: 3308.48 (Side area) (VIOLATED)
Net: net15656
  Pin:   u_line.g_segment\[3\].g_bank\[0\].sram.read_data\[19\]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
      Required ratio: 3308.48 (Side area) (VIOLATED)
Net: net15658
  Pin:   u_line.g_segment\[3\].g_bank\[0\].sram.read_data\[21\]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
      Required ratio: 3308.48 (Side area) (VIOLATED)
Net: net15673
  Pin:   u_line.g_segment\[3\].g_bank\[1\].sram.read_data\[17\]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
      Required ratio: 3308.48 (Side area) (VIOLATED)
Net: net15676
  Pin:   u_line.g_segment\[3\].g_bank\[1\].sram.read_data\[20\]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
      Required ratio: 3308.48 (Side area) (VIOLATED)
Net: net17179
  Pin:   u_line.g_segment\[3\].g_bank\[0\].sram.read_data\[10\]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
      Required ratio: 3308.48 (Side area) (VIOLATED)
Net: net17183
  Pin:   u_line.g_segment\[3\].g_bank\[1\].sram.read_data\[10\]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
      Required ratio: 3308.48 (Side area) (VIOLATED)
Net: net17184
  Pin:   u_line.g_segment\[3\].g_bank\[1\].sram.read_data\[11\]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
      Required ratio: 3308.48 (Side area) (VIOLATED)
Net: net17188
  Pin:   u_line.g_segment\[3\].g_bank\[1\].sram.read_data\[15\]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
      Required ratio: 3308.48 (Side area) (VIOLATED)
Net: net19109
  Pin:   hold30034/A (sky130_fd_sc_hd__dlymetal6s2s_1)
      Required ratio: 3486.68 (Side area) (VIOLATED)
Net: net19144
  Pin:   _5525_/S (sky130_fd_sc_hd__mux2_1)
      Required ratio: 3843.08 (Side area) (VIOLATED)
Net: net26378
  Pin:   u_line.g_segment\[1\].g_bank\[0\].sram.macro/din0[7] (sky130_sram_2kbyte_1rw1r_32x512_8)
      Required ratio: 3130.28 (Side area) (VIOLATED)
