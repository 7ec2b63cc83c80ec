# Release 2.1: release 2.0's taped-out layout with the first stages of the
# synchronizers that miss the MTBF requirement swapped to a faster threshold
# variant. Run with -D layout=build/pnr-hs-2.1 (make ECO=swap does).
include = "signoff/wdd_hs.toml"

[frozen]
start = "build/pnr-hs/final.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a threshold swap in place: the swapped flops keep their footprint, pins, places and every wire, so only their masters and base layers change"
