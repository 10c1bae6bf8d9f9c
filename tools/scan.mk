# Four-state simulator for the scan shift test

# $(call scan_sim,TOP,SOURCES,LIBRARY,LOG), with the cells' timing off
scan_sim = poppy sim --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --seed $(SEED) -nospecify \
	--top $(1) $(2) $(addprefix -v ,$(3)) $(PLUSARGS) > $(4) 2>&1
