# Shared by every mode, after its clocks and case analysis

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Ports
# Every input, clocks included, is driven by an sg13g2_buf_2 and every output
# sees 20 fF.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
