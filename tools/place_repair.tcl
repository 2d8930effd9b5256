# REPAIR PRICE
# At laypnr's default price of area against period, the setup repair at placement took back
# a gain of 0.13 ns for 17.6% more area. The core has room, so one point of period is worth
# ten of area, and the ends within reach are closed even where the worst one stays missed.
set_opt_config -area_per_period 10 -close_reachable 1
