# =============================================================================
# astilbe_tical_patch.toml   Sign-off of the growth-hold patch
# =============================================================================
# Run with -D variant=patch -D synth=patch, so that the layout is the patch
# variant and the synthesised netlist is that of the patched RTL (Makefile,
# patch-growth-hold).
include = "signoff/astilbe_tical.toml"

# -----------------------------------------------------------------------------
# Start of the patch
# -----------------------------------------------------------------------------
[frozen]
start  = "$flow/results/asap7/astilbe_tical/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the patch adds the growth hold's gates and the repairs that follow them, and leaves the ports, pins, outline and clock trees of release 1.3's layout as they were"
