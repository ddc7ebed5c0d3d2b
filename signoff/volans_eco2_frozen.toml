# ==============================================================================
# volans_eco2_frozen.toml
# Frozen items of functional change 2
# ==============================================================================

[frozen]
start  = "build/volans_eco1/final.def"
keep   = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
reason = "provisional"
