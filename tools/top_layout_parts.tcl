# Top-level layout settings of the router

# Turn off the router's noise cures from global placement on
# No sign-off limit asks for them, and on the top they buffered about 11,700 nets into and over the partitions
# (RSZ-9972) after global routing alone, 14,000 buffers that overflowed the channel. Slew, capacitance and fanout
# repair stays. The setting is kept in the database, so later stages keep it.
set_signoff_parts -noise_cures 0

# Let setup repair spend area on the period
# At its default price the router's setup repair stopped at global route with paths 230 ps short at 833 ps,
# having resized four cells (RSZ-9933: further steps gained less than they cost). The top has room, so 1% of the
# period is priced at 20% of area, and repair goes on closing the ends that are within reach.
set_opt_config -area_per_period 20 -close_reachable 1
