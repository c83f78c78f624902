source constraints/rinjani_pke_func.sdc

# SPECTRUM MARGIN
# The layout stages of the 1.35 GHz block built again from RTL close the
# spectrum ports and core_rst_n against 30 ps more than their budget, as the
# 1.5 GHz grade's do, so that the block keeps 25 ps of setup slack for the
# pair's south port buffers and strip wires. Sign-off, the views and the
# project's checks read the functional SDC alone.
set_input_delay {*}$core -max 360 $spectrum_inputs
set_output_delay {*}$core -max 360 $spectrum_outputs
