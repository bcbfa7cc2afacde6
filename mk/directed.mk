# directed tests
DIRECTED := $(BUILD)/tb/directed
DIRECTED_TESTS := pause pause_late cfg_seam bands_seam reset_start reset_pending
DIRECTED_FILES := $(TOP_FILES) tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_R.sv tb/mfsr_tb.sv tb/window_read_check.sv tb/lane_clock_check.sv

.PHONY: directed directed-top directed-unit directed-bad gate-check-bad $(addprefix directed-,$(DIRECTED_TESTS))

directed: directed-top directed-unit

directed-top: $(addprefix directed-,$(DIRECTED_TESTS))

directed-unit:
	$(MAKE) -C tests/unit directed

directed-bad: gate-check-bad
	$(MAKE) -C tests/unit directed-bad

# the sign-off bench on a copy of sad_lane whose clock-gate enable is held high, which the clock
# gate check must report
GATE_BAD := $(BUILD)/tb/gate_check_bad
GATE_BAD_FILES := $(subst rtl/sad_lane.sv,$(GATE_BAD)/sad_lane.sv,$(TOP_FILES)) tb/fakeram_256x64.sv \
  tb/ICGx1_ASAP7_75t_R.sv tb/mfsr_tb.sv tb/clock_gate_check.sv

gate-check-bad:
	rm -rf $(GATE_BAD)
	mkdir -p $(GATE_BAD)
	sed "s/^  assign enable = .*;/  assign enable = 1'b1;/" rtl/sad_lane.sv > $(GATE_BAD)/sad_lane.sv
	if cmp -s rtl/sad_lane.sv $(GATE_BAD)/sad_lane.sv; then echo "the lane enable was not found"; false; fi
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
	  --top-module mfsr_tb --Mdir $(GATE_BAD)/obj -o mfsr_tb $(GATE_BAD_FILES) > $(GATE_BAD)/build.log 2>&1 || \
	  (grep -m10 "%Error" $(GATE_BAD)/build.log; false)
	timeout 900 $(GATE_BAD)/obj/mfsr_tb +test=ties > $(GATE_BAD)/ties.log 2>&1 || true
	if grep -qx 'BENCH PASS' $(GATE_BAD)/ties.log; then echo "the clock gate check passed with the lane enables held high"; false; fi
	grep -m1 "clock_gate_check.*gated clock rose" $(GATE_BAD)/ties.log

$(DIRECTED)/obj/mfsr_tb: $(DIRECTED_FILES)
	mkdir -p $(DIRECTED)
	verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
	  --top-module mfsr_tb --Mdir $(DIRECTED)/obj -o mfsr_tb $(DIRECTED_FILES) > $(DIRECTED)/build.log 2>&1 || \
	  (grep -m10 "%Error" $(DIRECTED)/build.log; false)

$(addprefix directed-,$(DIRECTED_TESTS)): directed-%: $(DIRECTED)/obj/mfsr_tb
	timeout 1800 $< +test=$* > $(DIRECTED)/$*.log 2>&1 || true
	grep -B4 -x -E 'BENCH (PASS|FAIL)' $(DIRECTED)/$*.log || (grep -m3 "%Error" $(DIRECTED)/$*.log; tail -3 $(DIRECTED)/$*.log; false)
	grep -qx 'BENCH PASS' $(DIRECTED)/$*.log
