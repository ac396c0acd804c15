# leakage at the FF corner: the sign-off configuration with its power check moved to FF
include = "signoff/prach_fe.toml"
name = "prach_fe"

[power]
corner = "FF"
