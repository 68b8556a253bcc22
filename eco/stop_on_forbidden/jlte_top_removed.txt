# Cells of the routed release netlist removed by the ECO, written by scripts/eco_patch.py
_23373_
_25114_
_25115_
_26361_
_34386_
_34387_
