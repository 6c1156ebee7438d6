# release 1.2 on revision B: no worst slack more than 2 ps below release
# 1.1's at sign-off (setup +17.7 ps, hold +1.6 ps, clean build at
# 4e5a780) nor below zero, and no cell of the base resized
[[goal]]
figure = "setup_slack_ns"
min = 0.0157

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cells_resized"
max = 0
