# Release 1.1: the saturation counts, made as an ECO on the released layout, are held to the
# limits and goals of the block
include = "signoff/pnt.limits.toml"
