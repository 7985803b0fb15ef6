# Additions that synthesis alone reads after flow/pnt_func.sdc (times in ps)

# resets
# In functional mode test_mode is 0, so rst_n reaches the synchronous resets only through the
# reset synchronizers. Synthesis still timed rst_n through the test-mode bypass to every
# synchronous reset, found the clock out of reach and relaxed the whole design. Layout and
# sign-off time the reset assertion with the functional SDC's maximum delay.
set_false_path -from [get_ports {rst_n apb_rst_n}]
