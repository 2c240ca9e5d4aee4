# release 1.6: release 1.5's settings with eight store macros in the spine
source flow/top/power.tcl

# outline
# Eight stores of 20.33 um in four pairs, with four pair channels of 8 um,
# side gaps of 4 um, two gaps of two halos and a middle gap of 7.68 um, so
# that rows stay at the die centre for the clock root and the broadcast
# launch registers.
set spine 219.0

# macros
# A pair holds the two banks of one record position, bank 0 in MY and bank 1
# in R0, which is the order of the stores' names.
set store_orient {MY R0 MY R0 MY R0 MY R0}

# clock
set west_clock_from_trunk 1
set west_branch_inset 3.0

# The trunk to the die centre is 53 um longer and each star arm about as
# much, which left the clusters' pins 35 to 60 ps later at SS than in release
# 1.5 and the spine's port registers 95 ps later with LVT. SLVT takes about
# a fifth off each stage, as in the speed grade.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set cluster_tap_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# group leads on the clusters' registers, in ps
# With the west band's groups on a branch of their own, which shares only the
# trunk's first buffer with the rest, their leads are met where in release
# 1.5 they were not, and little of their skew is common. At the release's
# leads the feed group stood 36 ps earlier at SS than there, 109 ps of skew
# from the core. Its lead now places it between the core and the register
# port's outputs, within the skew limit of both. The port input groups stand
# within sign-off's 50 ps of their mean: at leads of 45 and 95 ps the west
# inputs came 20 ps later and the score stream's registers 39 ps earlier
# than in release 1.5, 58.7 ps apart from the mean at SS.
set feed_lead 46.0
set port_in_lead 50.0
set south_in_lead 70.0

# Two pairs of store gates, four clock pins of 6 fF, on one net of the
# register tree gave 80 ps of slew at SS against 60 ps, so each pair's gates
# share a buffer.
set store_pair_buffer BUFx8_ASAP7_75t_SL
