# Probe conditions: the weakest buffer at every input and 60 fF at every output
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
set_load 0.06 [all_outputs]
