# $(call layout_script,SCRIPT,LOG): run one layout stage script in laypnr
layout_script = $(LAYPNR) $(1) > $(2) 2>&1

# Tool options that the layout stages take through procs of their own.
LAYOUT_HOOKS := tools/layout_hooks.tcl
