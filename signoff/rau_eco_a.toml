# release 1.2 on revision A: no worst slack more than 2 ps below release
# 1.1's at sign-off (setup +12.3 ps, hold +15.7 ps, clean build at
# 4e5a780), and no cell of the base resized
[[goal]]
figure = "setup_slack_ns"
min = 0.0103

[[goal]]
figure = "hold_slack_ns"
min = 0.0137

[[goal]]
figure = "cells_resized"
max = 0
