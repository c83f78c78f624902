source constraints/rinjani_pke_1500_func.sdc

# SPECTRUM MARGIN
# The layout stages close the spectrum ports and core_rst_n against 30 ps
# more than their budget, so that the block keeps the 25 ps of setup slack
# that the pair's south port buffers and strip wires take. Sign-off, the
# views and the project's checks read the functional SDC alone.
set_input_delay {*}$core -max 360 $spectrum_inputs
set_output_delay {*}$core -max 360 $spectrum_outputs
