# Four-state simulator for the unit tests

# $(call four_state_run,TOP,SOURCES,LIBRARY,LOG)
four_state_run = poppy sim --timescale 1ns/1ps --seed $(SEED) --top $(1) $(2) $(addprefix -v ,$(3)) $(PLUSARGS) > $(4) 2>&1

# Lines the four-state simulator adds at the end of a log, skipped when the pass line is read
four_state_trailer := ^poppy:
