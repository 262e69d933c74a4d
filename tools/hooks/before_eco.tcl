# Let the routed repair buy setup with area
# With the default price, setup repair on the routed block stopped at steps
# that cost more area than their gain was worth, while room was left.
set_opt_config -area_per_period 30
