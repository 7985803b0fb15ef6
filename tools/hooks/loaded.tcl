# Once a stage has loaded its database: timing repair trades area for period more readily than
# its default, where the SLVT share and the row space allow it.
set_opt_config -area_per_period 20
