# Registers of release 1.1 whose next state differs from release 1.0
# (specification 8.5). New registers must be listed too.
u_timebase.sample_request_reg
u_timebase.sample_wanted_reg
u_timebase.sample_quiet[*]_reg
