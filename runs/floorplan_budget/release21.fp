# Release 2.1: the capture bound, row channels of 101.0 and 190.7 um; cells where its own placer put them
core 10.12 10.88 2261.82 1621.12
columns 30.36 70.84 70.84 30.36
rows 36.38 100.96 190.66 32.62
placed_rows 36.38 100.96 190.66 32.62
macro u_snap0 1 1 R180
macro u_snap1 1 2 MX
macro u_snap2 1 3 MX
macro u_work0 2 1 R0
macro u_work2 2 2 MY
macro u_snap3 2 3 R0
macro u_work1 3 1 MX
macro u_work3 3 2 R180
macro u_coef 3 3 R180
