# FOUR-STATE SIMULATION
# $(call simulate,FILE_LIST,TOP,LOG,SECONDS): flops and memories start unknown,
# and the kit's cell models run without their specify blocks, since no delays
# are annotated
simulate = timeout $(4) $(POPPY) sim -f $(1) --top $(2) --threads 4 --seed 1 -nospecify > $(3) 2>&1

# SWITCHING ACTIVITY
# $(call activity_bench,FILE_LIST,TOP,HARNESS,FOLDER,LOG,SECONDS): builds FOLDER/bench, two-state,
# with a C++ harness that writes SAIF. Nets named with a leading underscore, as synthesis names
# most of them, are traced only with --trace-underscore.
activity_bench = timeout $(6) $(POPPY) verilate --cc --exe --build --timing -Wno-fatal --trace-saif \
  --trace-underscore --timescale 1ns/1ps -j 4 --top-module $(2) -Mdir $(4) -o bench -f $(1) $(3) > $(5) 2>&1
