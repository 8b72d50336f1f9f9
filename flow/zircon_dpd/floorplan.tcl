# Zircon-DPD floorplan

# Outline
# Sized by flow/size_die.py from the synthesis of commit 97e0174 at four lanes (57,648 cells, 7,803 um2 of cells
# and 9,872 um2 of macros at 54%).
set die_width 222.912
set die_height 146.880

# Keep-out for the receiver's sampling PLL
set keepout {0 0 36 36}

# Macro rows
# Each pair is an FN macro and an N macro whose pin edges face a 15 um channel. Neighbouring pairs abut back to back.
set pair_channel 15.0
set south_row_x 40.0
set north_row_x 0.0
set south_row {record 0 record 1 record 2 record 3 twiddle 0 twiddle 1}
set north_row {record 4 record 5 record 6 record 7 twiddle 2 twiddle 3}
set east_column {jacobian 0 jacobian 1 jacobian 2 jacobian 3}
# The column's banks are set 2.16 um apart (8 rows, 45 M4 tracks). Abutted, the read-data pin at a bank's
# lower corner had no room for its M4 wire beside the bank below (run 006, three spacing markers).
set east_column_gap 2.16

# Macro groups: master and the name pattern that gives each instance its index
# Brackets of generate blocks may come escaped in instance names.
set macro_groups {
  record   {fakeram_256x64  {u_record[./]g_bank\\?\[([0-9]+)}}
  twiddle  {fakeram_256x64  {g_lane\\?\[([0-9]+)}}
  jacobian {fakeram7_128x64 {u_jacobian[./]g_bank\\?\[([0-9]+)}}
}

# Pin sides by interface
set obs_pins {obs_data* obs_valid obs_marker obs_clk obs_rst_n}
set coef_pins {coef_valid coef_ready coef_index* coef_data* tx_clk tx_rst_n}
set axi_pins {s_axi_* irq axi_clk axi_rst_n}
set core_pins {core_clk core_rst_n}
set test_pins {scan_clk scan_en test_mode scan_in* scan_out*}
