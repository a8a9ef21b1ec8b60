# FOUR-STATE SIMULATION
# $(call simulate,FILE_LIST,TOP,LOG,SECONDS): flops and memories start unknown,
# and the kit's cell models run without their specify blocks, since no delays
# are annotated
simulate = timeout $(4) $(POPPY) sim -f $(1) --top $(2) --threads 4 --seed 1 -nospecify > $(3) 2>&1
