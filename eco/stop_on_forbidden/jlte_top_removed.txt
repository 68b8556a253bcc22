# Cells of the routed release netlist removed by the ECO, written by scripts/eco_patch.py
_23362_
_25253_
_25254_
_26451_
_34354_
_34355_
load_slew19036
