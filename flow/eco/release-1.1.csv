# Release 1.1's layout figures, as sign-off recorded them in run 035 and the release
# build run 037 gave them again (runs/signoff.csv at release 1.1); placed_cells
# is the standard cells of the final database, taps, fillers and macros aside.
figure,value
cell_area_um2,9435.49
core_area_um2,26183.3
die_area_um2,27629.7
hold_slack_ns,0.005934
setup_slack_ns,0.065588
wire_length_um,552426
placed_cells,63554
