# Routing settings

set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_rounds 3
set route_slew_margin 35
set route_cap_margin 20
