# the layout tool's own repair settings for the top's repair on the extracted routes
# With the default price of area the repair stopped with three ends short by 0.4 ps and 45,834 um2 of rows free
# (RSZ-9933, run T17). Area counts for little in the top's spine, so a percent of period is priced at 20% of
# area, and the repair goes on with the ends within reach where the worst end is not met.
set_opt_config -area_per_period 20 -close_reachable 1
