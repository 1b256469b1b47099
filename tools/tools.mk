# synthesis: gatesyn, by its own Tcl script
SYNTHESIS = gatesyn tools/synth.tcl

# layout stages: laypnr runs the flow's OpenROAD Tcl
export LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

TOOL_VERSIONS = gatesyn --version; laypnr -version
