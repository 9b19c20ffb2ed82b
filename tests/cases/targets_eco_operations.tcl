# ECO operations that name a spare the top lacks and none of the spares that
# the revision's stage wired: sign-off's targets must then fail spare-ties-top
# on both counts (scripts/targets/faults.sh).
eco_connect {spare_99_inv} {A} {eco_case_net}
