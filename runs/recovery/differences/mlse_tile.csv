figure,change,cause
setup_slack_ns,-0.0305,"Power recovery downsizes 1,344 data-path cells while the worst path through each keeps the 45 ps guard in the flow (with the router's crosstalk terms); the worst path at sign-off is a branch metric (distance_q into saturated) at +81.2 ps, above the +25 ps floor."
