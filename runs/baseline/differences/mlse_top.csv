figure,change,cause
setup_slack_ns,0.0602,"The worst path is the same symbol input in both (sym_data into u_input.data_q), whose budget counts from the clock tree's mean arrival. The rebuilt tree brings the input register 25 ps nearer that reference (reference 430.6 ps and input register 380.6 ps at SS, against 506.7 and 431.6 ps in release 1.2.1), and hold repair leaves a chain 36 ps shorter on the input (210.7 ps, five buffers, against 246.5 ps)."
