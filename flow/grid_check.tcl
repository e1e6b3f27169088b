# The flow stops here if a supply net does not reach every grid shape and
# pin; cells are not placed yet, so the grid is checked alone
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
