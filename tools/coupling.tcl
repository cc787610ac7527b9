# COUPLING
# Timing counts what switching neighbours do to late and early edges, from the coupling
# capacitance of the parasitics and the nets' timing windows. The aim's other terms, which have
# no basis in the wires, and its layout parts stay off, so that only crosstalk is added.
set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -coupling 2
set_signoff_parts -layout 0 -fitted_terms 0 -noise_cures 0 -crosstalk_terms 1
