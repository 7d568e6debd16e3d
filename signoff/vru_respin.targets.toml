# ==============================================================================
# vru_respin.targets.toml : own targets of the metal-only respin
# ==============================================================================
# Read by scripts/eco_gates.py and scripts/layer_xor.py. Sign-off's [frozen]
# table in vru_respin.toml holds the same layers from the database side.

# Cells against the base layout
[cells]
added   = 0
removed = 0
moved   = 0

# Each change is under this many gates, all of them spares
[change]
gates_under = 30

# Mask layers at li1 and below that must exist in both GDS files
[xor]
required = ["nwell.drawing", "diff.drawing", "tap.drawing", "poly.drawing", "licon1.drawing",
            "li1.drawing", "nsdm.drawing", "psdm.drawing", "npc.drawing", "hvtp.drawing"]
