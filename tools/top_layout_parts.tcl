# Top-level layout settings of the router

# Turn off the router's noise cures from global placement on
# No sign-off limit asks for them, and on the top they buffered about 11,700 nets into and over the partitions
# (RSZ-9972) after global routing alone, 14,000 buffers that overflowed the channel. Slew, capacitance and fanout
# repair stays. The setting is kept in the database, so later stages keep it.
set_signoff_parts -noise_cures 0
