# Top synthesis for CI, with the partitions as port-only black boxes

FLOW_HOME ?= /opt/orfs/flow
CI_TOP_WORK = $(CURDIR)/build/flow/zfb_top_ci
CI_TOP_NETLIST = $(CI_TOP_WORK)/results/asap7/zfb_top/base/1_2_yosys.v
CI_STUBS = $(CI_TOP_WORK)/stubs
CI_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CI_MACRO_LIBS = $(CI_LIBERTY)/fakeram_256x128.lib $(CI_LIBERTY)/fakeram7_64x21.lib

# Write a partition's ports as a black box, so that the top needs no views of it
$(CI_STUBS)/%.v: rtl/%.sv $(wildcard rtl/*.sv)
	@mkdir -p $(CI_STUBS)
	@yosys -q -l $(CI_STUBS)/$*.log -p "read_liberty -lib $(CI_MACRO_LIBS) \
		$(CI_LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
		read_slang $(wildcard rtl/$**.sv) rtl/zfb_skid_buffer.sv rtl/zfb_frame_settings.sv rtl/zfb_clock_gate.sv rtl/zfb_sram_*.sv --top $*; \
		hierarchy -top $*; blackbox $*; select =$*; write_verilog -blackboxes -selected $@" >/dev/null
	@grep -q "^module $*(" $@ || { echo "ci: no ports written for $*" >&2; exit 1; }

# Synthesize the top on the stubs and print the netlist's path
.PHONY: top-synth-netlist
top-synth-netlist: $(CI_STUBS)/zfb_tile.v $(CI_STUBS)/zfb_blend.v
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/zfb_top/config.mk \
		WORK_HOME=$(CI_TOP_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
		VERILOG_FILES="$(filter-out $(CURDIR)/rtl/zfb_tile.sv $(CURDIR)/rtl/zfb_blend.sv,$(abspath $(wildcard rtl/*.sv))) $^" \
		SYNTH_SLANG_ARGS=--empty-blackboxes ADDITIONAL_LEFS= ADDITIONAL_LIBS="$(CI_MACRO_LIBS)" \
		SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES)' FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES)' \
		$(CI_TOP_NETLIST) > $(CI_TOP_WORK)/synth.log 2>&1 || { tail -20 $(CI_TOP_WORK)/synth.log >&2; exit 1; }
	@echo $(CI_TOP_NETLIST)
