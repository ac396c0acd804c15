# leakage at the SS corner: the sign-off configuration with its power check moved to SS
include = "signoff/prach_fe.toml"
name = "prach_fe"

[power]
corner = "SS"
