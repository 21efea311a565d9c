# Tool commands of the flow
#
# The flow's make files run every step through these names, so that a change of tool stays
# in this folder.

# Synthesis: reads the FLOW_* variables that the stage sets
SYNTHESIS = TMPDIR=/tmp gatesyn tools/synth.tcl

# Layout: runs one OpenROAD script and exits
LAYOUT = FLOW_HOOKS=tools/hooks/layout.tcl laypnr -no_splash -exit

# Pictures of a layout, from DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Versions, which each stage hashes into its key
TOOL_VERSIONS = { gatesyn --version; laypnr --version; } 2>/dev/null

# Checks of a layout, from DEF
LAYOUT_CHECK = laypnr -no_splash -exit

# The top's floorplan check, which reads the die's polygon
OUTLINE_CHECK = openroad -no_init -no_splash -exit

# Extraction of a final DEF for flat timing
EXTRACTION = openroad -no_init -no_splash -exit
