# Cells of the routed release netlist removed by the ECO, written by scripts/eco_patch.py
_23362_
_25159_
_25160_
_26401_
_26402_
_34377_
_34378_
