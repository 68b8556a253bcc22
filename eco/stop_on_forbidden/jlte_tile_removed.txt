# Cells of the routed release netlist removed by the ECO, written by scripts/eco_patch.py
_30421_
remap1898
