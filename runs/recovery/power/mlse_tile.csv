figure,change,cause
setup_slack_ns,-0.0322,"Power recovery downsizes 1,391 data-path cells while the worst path through each keeps the 45 ps guard in the flow; the worst path at sign-off is now a statistics accumulator (restart into sum_lag_imag) at +79.4 ps."
