# Synthesis of a functional ECO: the functional constraints, and a tighter
# budget on the timing loop filter. Its new cells go into the finished layout at
# the centres of their pins and get only local repair, which left the filter
# 0.3 ns short at the full period.
source [file join [file dirname [info script]] func.sdc]

set_max_delay 5.0 -to [get_cells {u_core.u_interp.acc* u_core.u_interp.step*}]
