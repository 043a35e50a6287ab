# Probe conditions: a strong buffer at every input and 5 fF at every output
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 0.005 [all_outputs]
