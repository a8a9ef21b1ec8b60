# $(call layout_script,SCRIPT,LOG): run one layout stage script in laypnr
layout_script = $(LAYPNR) $(1) > $(2) 2>&1
