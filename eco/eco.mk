# Functional ECO of the lane deskew on release 1.1's routed database
#
# The frozen RTL and scripts still build release 1.1's database (variant
# base). The patches go onto a copy of the sources in the build folder, which
# the frozen synthesis script maps (variant eco). eco/cones.py finds the
# register inputs whose logic changed and writes the netlist edits, which
# eco/functional_eco.tcl makes on the routed database. The timing ECO and the
# final steps of the base flow then run on the result.

ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/haddock_obr/eco
ECO_REPORTS := $(FLOW_BUILD)/reports/asap7/haddock_obr/eco
ECO_PATCHES := eco/deskew_rtl.patch eco/deskew_tb.patch
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco 'VERILOG_FILES=$(ECO_RTL)'

# Cell functions for the equivalence of the changed cones
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(wildcard $(addprefix $(ECO_LIB_DIR)/asap7sc7p5t_,AO_LVT_SS_nldm_211120.lib.gz \
	INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz))
ECO_PIN_LIBERTY := $(ECO_LIBERTY) $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(ECO_LIB_DIR)/fakeram_256x128.lib $(ECO_LIB_DIR)/fakeram7_64x28.lib

.PHONY: eco-source eco-synth eco-cut-synth eco-edits eco-route eco eco-bench

# The patched copy, made afresh every time: rtl/, tb/ and the scripts that
# the benches use, with design.json's paths pointing into it
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(PROJECT) && cp -r rtl tb scripts design.json $(ECO_SOURCE)/
	cd $(PROJECT) && for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch; done
	cd $(PROJECT) && python3 eco/design.py $(ECO_SOURCE)/design.json build/eco/src $(ECO_DESIGN)

eco-synth: eco-source
	$(call stage,1_2_yosys.v,,$(ECO_RTL) flow/config.mk flow/synth.tcl $(CONSTRAINTS),$(ORFS_ECO) do-yosys-canonicalize do-yosys,$(ECO_RESULTS))

# Syntheses for the cone comparison only. Flat synthesis lets ABC copy the
# deskew's pop logic into every lane register that reads it, so the frozen
# script is run with the deskew mapped as a block of its own and flattened
# after mapping. The nets at its ports are then the same cut in the frozen
# and the patched design, and the lane registers keep their cones.
ECO_CUT_MODULE := obr_deskew
ECO_CUT_NETS := lane_pop lane_ready head_valid head_data head_marker head_lost head_pattern head_backlog core_reset_n
ECO_CUT_SCRIPT := $(ECO_BUILD)/synth_cut.tcl
ECO_CUT_SYNTH = sed -e '/^hierarchy -check -top/a setattr -mod -set keep_hierarchy 1 {$(ECO_CUT_MODULE)*}' \
	  -e 's/^write_verilog /setattr -mod -unset keep_hierarchy {$(ECO_CUT_MODULE)*}\nflatten\nopt_clean\nwrite_verilog /' \
	  flow/synth.tcl > $(ECO_CUT_SCRIPT); \
	$(ORFS) FLOW_VARIANT=eco_cut_base SYNTH_SCRIPT=$(ECO_CUT_SCRIPT) do-yosys-canonicalize do-yosys; \
	$(ORFS_ECO) FLOW_VARIANT=eco_cut SYNTH_SCRIPT=$(ECO_CUT_SCRIPT) do-yosys-canonicalize do-yosys

ECO_CUT_RESULTS := $(FLOW_BUILD)/results/asap7/haddock_obr/eco_cut

eco-cut-synth: eco-source
	@mkdir -p $(ECO_BUILD)
	$(call stage,1_2_yosys.v,,$(RTL) $(ECO_RTL) flow/config.mk flow/synth.tcl eco/eco.mk $(CONSTRAINTS),$(ECO_CUT_SYNTH),$(ECO_CUT_RESULTS))

# Netlist edits, from both syntheses and the net names of the routed database
ECO_EDITS_STEPS := mkdir -p $(ECO_BUILD)/cones; \
	for side in base eco_cut_base eco_cut; do \
	  { for lib in $(ECO_PIN_LIBERTY); do echo "read_liberty -lib $$lib"; done; \
	    echo "read_verilog $(FLOW_BUILD)/results/asap7/haddock_obr/$$side/1_2_yosys.v"; \
	    echo "hierarchy -top haddock_obr"; echo "write_json $(ECO_BUILD)/cones/$$side.json"; } > $(ECO_BUILD)/cones/$$side.ys; \
	  yosys -q -l $(ECO_BUILD)/cones/$$side.log -s $(ECO_BUILD)/cones/$$side.ys; \
	done; \
	ECO_START_ODB=$(RESULTS)/6_final.odb ECO_NETS=$(ECO_BUILD)/cones/nets.txt \
	  openroad -no_splash -no_init -exit eco/routed_nets.tcl > $(ECO_BUILD)/cones/nets.log; \
	python3 eco/cones.py $(ECO_BUILD)/cones/base.json $(ECO_BUILD)/cones/eco_cut.json \
	  --old $(ECO_BUILD)/cones/eco_cut_base.json --cut-nets $(ECO_CUT_NETS) \
	  --tcl $(ECO_RESULTS)/eco_edits.tcl --summary $(ECO_REPORTS)/eco_cones.txt \
	  --work $(ECO_BUILD)/cones/equiv --nets $(ECO_BUILD)/cones/nets.txt --liberty $(ECO_LIBERTY)

eco-edits: final eco-synth eco-cut-synth
	@mkdir -p $(ECO_REPORTS)
	$(call stage,eco_edits.tcl,$(RESULTS)/6_final.gds.sha256 $(ECO_CUT_RESULTS)/1_2_yosys.v.sha256,eco/cones.py eco/routed_nets.tcl,$(ECO_EDITS_STEPS),$(ECO_RESULTS))

# Netlist edits, placement and routing of the changed nets on the routed
# database. The result is kept apart from 6_1_fill.odb, which the timing ECO
# rewrites.
ECO_ROUTE_STEPS := ECO_START_ODB=$(RESULTS)/6_final.odb ECO_EDITS=$(ECO_RESULTS)/eco_edits.tcl \
	  ECO_CHAINS_IN=$(FLOW_BUILD)/reports/asap7/haddock_obr/base/scan_chains.rpt \
	  ECO_CHAINS_OUT=$(ECO_REPORTS)/scan_chains.rpt ECO_CHANGES=$(ECO_REPORTS)/eco_changes.txt \
	  ECO_OUT=$(ECO_RESULTS)/6_1_eco_route.odb \
	  $(ORFS_ECO) 'ASAP7_USE_VT=$(FINAL_VT)' run RUN_SCRIPT=$(PROJECT)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=6_1_functional_eco

eco-route: eco-edits
	$(call stage,6_1_eco_route.odb,$(ECO_RESULTS)/eco_edits.tcl.sha256,eco/functional_eco.tcl,$(ECO_ROUTE_STEPS),$(ECO_RESULTS))

# Timing ECO, reports and layout, as in the base flow's final stage
ECO_FINAL_STEPS := cp $(ECO_RESULTS)/6_1_eco_route.odb $(ECO_RESULTS)/6_1_fill.odb; \
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc; \
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	$(ORFS_ECO) 'ASAP7_USE_VT=$(FINAL_VT)' run RUN_SCRIPT=$(PROJECT)/flow/eco_rc.tcl RUN_LOG_NAME_STEM=6_1_eco_rc; \
	$(ORFS_ECO) 'ASAP7_USE_VT=$(FINAL_VT)' run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_eco; \
	$(ORFS_ECO) 'ASAP7_USE_VT=$(FINAL_VT)' do-6_final.sdc do-6_report; \
	$(ORFS_ECO) 'ASAP7_USE_VT=$(FINAL_VT)' do-gds

eco: eco-route
	@cd $(PROJECT); $(SHIFT_FLOW_STEP)
	$(call stage,6_final.gds,$(ECO_RESULTS)/6_1_eco_route.odb.sha256,$(FINAL_INPUTS),$(ECO_FINAL_STEPS),$(ECO_RESULTS))

# Every testbench run of the patched copy, as make bench runs main's
eco-bench: eco-source
	cd $(ECO_SOURCE) && BENCH_OUT=$(ECO_BUILD)/bench scripts/run_bench.sh
