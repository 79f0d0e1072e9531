MIN_LEVEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MIN_LEVEL_SOURCE := $(MIN_LEVEL_ROOT)/build/min_level
MIN_LEVEL_PATCHES := $(sort $(wildcard $(MIN_LEVEL_ROOT)/eco/min_level/*.patch))
MIN_LEVEL_PLATFORM := $(MIN_LEVEL_ROOT)/build/platform/asap7_m7
MIN_LEVEL_FLOW := $(MIN_LEVEL_ROOT)/build/flow
MIN_LEVEL_RESULTS := $(MIN_LEVEL_FLOW)/results/asap7/foc/min_level
MIN_LEVEL_LOGS := $(MIN_LEVEL_FLOW)/logs/asap7/foc/min_level
MIN_LEVEL_REPORTS := $(MIN_LEVEL_FLOW)/reports/asap7/foc/min_level
MIN_LEVEL_SCRIPTS := $(MIN_LEVEL_ROOT)/flow/scripts
# Release 1.1's routed block after its timing ECO, as make signoff builds it
MIN_LEVEL_START ?= $(MIN_LEVEL_FLOW)/results/asap7/foc/base/7_eco.odb
MIN_LEVEL_START_SPEF ?= $(MIN_LEVEL_START:.odb=.spef)
# The patch gives the new next state of the registers that the change alters from their release
# 1.1 one; the binding names the pins it takes and drives.
MIN_LEVEL_PATCH_SOURCE := $(MIN_LEVEL_ROOT)/eco/min_level/patch.sv
MIN_LEVEL_PATCH_BIND := $(MIN_LEVEL_ROOT)/eco/min_level/patch_bind.txt
MIN_LEVEL_LEFS := $(addprefix $(MIN_LEVEL_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_128x64.lef)
MIN_LEVEL_GDS_FILES = $(addprefix $(MIN_LEVEL_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
# Typical Liberty, so that the routing session finds the clock nets
MIN_LEVEL_TT_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(MIN_LEVEL_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz)) \
	$(MIN_LEVEL_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(MIN_LEVEL_PLATFORM)/lib/NLDM/fakeram7_128x64.lib
NUM_CORES ?= 4
PYTHON_EXE ?= python3
KLAYOUT_CMD ?= klayout
MIN_LEVEL_PYTHON = openroad -python -no_init -no_splash -threads $(NUM_CORES) -exit
MIN_LEVEL_TCL = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: min-level-source min-level-vectors min-level-model-check min-level-synth min-level-eco min-level-timing min-level-time

# PATCHED SOURCES
# Release 1.1's RTL, testbench and model are copied and the release 1.2 patches applied to the
# copy, so that the checkout itself still builds release 1.1.
min-level-source:
	rm -rf $(MIN_LEVEL_SOURCE)
	mkdir -p $(MIN_LEVEL_SOURCE)
	cp -r $(MIN_LEVEL_ROOT)/rtl $(MIN_LEVEL_ROOT)/tb $(MIN_LEVEL_ROOT)/model $(MIN_LEVEL_SOURCE)
	ln -s $(MIN_LEVEL_ROOT)/tests $(MIN_LEVEL_SOURCE)/tests
	for patch in $(MIN_LEVEL_PATCHES); do \
		patch -p1 -s -d $(MIN_LEVEL_SOURCE) < $$patch || exit 1; \
	done

# MODEL AND VECTORS
# The copy's tests folder is the checkout's, so the patched generator writes the release 1.2
# case (tests/cases/min_level) where both benches read their cases, and the patched model
# replays every case, release 1.1's included.
min-level-vectors: min-level-source
	cd $(MIN_LEVEL_SOURCE) && $(PYTHON_EXE) model/gen_vectors.py --case min_level

min-level-model-check: min-level-source
	cd $(MIN_LEVEL_SOURCE) && $(PYTHON_EXE) model/check_model.py

# SYNTHESIS
# The flow's own synthesis settings on the patched RTL, as a variant of its own.
min-level-synth: min-level-source platform
	$(ORFS) FLOW_VARIANT=min_level DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
		VERILOG_FILES="$$(ls $(MIN_LEVEL_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')" synth

$(MIN_LEVEL_RESULTS)/1_2_yosys.v: $(MIN_LEVEL_PATCHES) $(wildcard $(MIN_LEVEL_ROOT)/rtl/*.sv)
	$(MAKE) --no-print-directory min-level-synth

# ECO ON THE ROUTED BLOCK
# Each step writes its database. The stage's time, from release 1.1's database to the GDS, is
# kept for its own check. What reads only release 1.1's database (the router's rule check of it,
# about 190 s at eight threads, and the four endpoint tables before the ECO, about 110 s) runs
# beside the cones, placement and first routing round (about 900 s in r24d), which are mostly
# single-threaded until the router starts; the rest of the chain waits for it before round 2.
# Release 1.1's database and the patched netlist are brought up to date first, so that no
# target is made on both sides.
MIN_LEVEL_BEFORE_TABLES = $(filter $(MIN_LEVEL_TIMING)/before/%,$(MIN_LEVEL_TABLES))

min-level-eco:
	mkdir -p $(MIN_LEVEL_RESULTS) $(MIN_LEVEL_LOGS) $(MIN_LEVEL_REPORTS)
	start=$$(date +%s); \
	status=0; \
	$(MAKE) --no-print-directory $(MIN_LEVEL_START) $(MIN_LEVEL_RESULTS)/1_2_yosys.v || exit 1; \
	( $(MAKE) --no-print-directory $(MIN_LEVEL_REPORTS)/8_3_start_drc.rpt && \
	  $(MAKE) --no-print-directory -j 2 $(MIN_LEVEL_BEFORE_TABLES) ) & early=$$!; \
	$(MAKE) --no-print-directory $(MIN_LEVEL_RESULTS)/8_3_round1.def || status=1; \
	wait $$early || status=1; \
	$(MAKE) --no-print-directory $(MIN_LEVEL_RESULTS)/8_min_level.gds || status=1; \
	$(MAKE) --no-print-directory -j 4 $(MIN_LEVEL_REPORTS)/endpoints.rpt || status=1; \
	echo "min_level ECO stage: $$(( $$(date +%s) - start )) s" > $(MIN_LEVEL_REPORTS)/stage_time.txt; \
	cat $(MIN_LEVEL_REPORTS)/stage_time.txt; \
	exit $$status

.DELETE_ON_ERROR:

# Fan-in cones of the new and changed registers in the new netlist.
$(MIN_LEVEL_RESULTS)/8_1_cones.json: $(MIN_LEVEL_RESULTS)/1_2_yosys.v $(MIN_LEVEL_START) \
		$(MIN_LEVEL_SCRIPTS)/min_level_cones.py
	$(MIN_LEVEL_PYTHON) $(MIN_LEVEL_SCRIPTS)/min_level_cones.py --lef $(MIN_LEVEL_LEFS) \
		--netlist $< --start $(MIN_LEVEL_START) --out $@ \
		> $(MIN_LEVEL_LOGS)/8_1_cones.log 2>&1
	grep '^cones:' $(MIN_LEVEL_LOGS)/8_1_cones.log

# The patch module on the flow's synthesis libraries.
$(MIN_LEVEL_RESULTS)/8_1_patch.v: $(MIN_LEVEL_PATCH_SOURCE) $(MIN_LEVEL_SCRIPTS)/min_level_patch.tcl
	mkdir -p $(MIN_LEVEL_RESULTS) $(MIN_LEVEL_LOGS) $(MIN_LEVEL_REPORTS)
	PATCH_PLATFORM=$(MIN_LEVEL_PLATFORM) PATCH_DONT_USE='$(SYNTH_DONT_USE)' PATCH_SOURCE=$< \
		PATCH_STAT=$(MIN_LEVEL_REPORTS)/8_1_patch_stat.txt PATCH_NETLIST=$@ \
		yosys -q -c $(MIN_LEVEL_SCRIPTS)/min_level_patch.tcl > $(MIN_LEVEL_LOGS)/8_1_patch.log 2>&1

# The cones and the patch go into the block, and any gate left driving nothing is swept.
$(MIN_LEVEL_RESULTS)/8_1_cones.odb: $(MIN_LEVEL_RESULTS)/8_1_cones.json $(MIN_LEVEL_RESULTS)/8_1_patch.v \
		$(MIN_LEVEL_PATCH_BIND) $(MIN_LEVEL_START) $(MIN_LEVEL_SCRIPTS)/min_level_insert.py
	$(MIN_LEVEL_PYTHON) $(MIN_LEVEL_SCRIPTS)/min_level_insert.py --odb $(MIN_LEVEL_START) \
		--cones $< --patch $(MIN_LEVEL_RESULTS)/8_1_patch.v --bind $(MIN_LEVEL_PATCH_BIND) \
		--out $@ --removed $(MIN_LEVEL_REPORTS)/removed.txt \
		--report $(MIN_LEVEL_REPORTS)/8_1_cones.rpt > $(MIN_LEVEL_LOGS)/8_1_insert.log 2>&1
	cat $(MIN_LEVEL_REPORTS)/8_1_cones.rpt

# New cells legalized beside what they connect to, flops on clock leaves and scan chains.
$(MIN_LEVEL_RESULTS)/8_2_place.odb: $(MIN_LEVEL_RESULTS)/8_1_cones.odb $(MIN_LEVEL_START) \
		$(MIN_LEVEL_SCRIPTS)/min_level_place.py
	$(MIN_LEVEL_PYTHON) $(MIN_LEVEL_SCRIPTS)/min_level_place.py --odb $< --start $(MIN_LEVEL_START) \
		--cones $(MIN_LEVEL_RESULTS)/8_1_cones.json --out $@ \
		--spacers $(MIN_LEVEL_REPORTS)/spacers_removed.txt \
		--chains $(MIN_LEVEL_REPORTS)/scan_chains.rpt \
		--report $(MIN_LEVEL_REPORTS)/8_2_place.rpt > $(MIN_LEVEL_LOGS)/8_2_place.log 2>&1
	grep -v '^flop' $(MIN_LEVEL_REPORTS)/8_2_place.rpt

# Wires come off the nets whose pins changed; every other net keeps its wiring.
$(MIN_LEVEL_RESULTS)/8_3_unrouted.def: $(MIN_LEVEL_RESULTS)/8_2_place.odb $(MIN_LEVEL_START) \
		$(MIN_LEVEL_SCRIPTS)/min_level_unroute.py
	$(MIN_LEVEL_PYTHON) $(MIN_LEVEL_SCRIPTS)/min_level_unroute.py --odb $< --start $(MIN_LEVEL_START) \
		--def-out $@ --nets $(MIN_LEVEL_RESULTS)/8_3_nets.txt > $(MIN_LEVEL_LOGS)/8_3_unroute.log 2>&1
	grep '^nets' $(MIN_LEVEL_LOGS)/8_3_unroute.log

# The changed nets are routed in a session of their own, with every other net held, and their
# wiring is spliced into the block's DEF. In the session the held nets are special wires, and
# the router checks neither end-of-line nor corner spacing against those, so each spliced round
# is checked again with every net a regular net (min_level_check.py), against the same check of
# release 1.1's database. The nets that a marker of the session or of that check names (held
# ones too) lose their wires and are routed in the next round with the rest held, up to eight
# rounds; a net named again after two rounds takes the held nets near it along. Round 1 stops
# after eight passes of the router and later rounds after ten: in r24a the markers
# left after those had stayed for 12 and 24 more passes, and the next round clears them.
MIN_LEVEL_ROUTE = $(MIN_LEVEL_PYTHON) $(MIN_LEVEL_SCRIPTS)/min_level_route.py --lef $(MIN_LEVEL_LEFS) \
	--threads $(NUM_CORES) --liberty $(MIN_LEVEL_TT_LIBS) --sdc $(MIN_LEVEL_ROOT)/flow/constraints/func.sdc
MIN_LEVEL_SPLICE = $(PYTHON_EXE) $(MIN_LEVEL_SCRIPTS)/min_level_splice.py
MIN_LEVEL_CHECK = $(MIN_LEVEL_PYTHON) $(MIN_LEVEL_SCRIPTS)/min_level_check.py --lef $(MIN_LEVEL_LEFS) \
	--threads $(NUM_CORES)
MIN_LEVEL_ROUNDS := 2 3 4 5 6 7 8

# The router's rule check of release 1.1's database, over the whole die.
$(MIN_LEVEL_REPORTS)/8_3_start_drc.rpt: $(MIN_LEVEL_START) $(MIN_LEVEL_SCRIPTS)/min_level_check.py
	mkdir -p $(MIN_LEVEL_REPORTS) $(MIN_LEVEL_LOGS)
	$(MIN_LEVEL_CHECK) --start $< --report $@.part > $(MIN_LEVEL_LOGS)/8_3_start_check.log 2>&1
	grep '^check' $(MIN_LEVEL_LOGS)/8_3_start_check.log
	mv $@.part $@

$(MIN_LEVEL_RESULTS)/8_3_round1.def: $(MIN_LEVEL_RESULTS)/8_3_unrouted.def \
		$(MIN_LEVEL_SCRIPTS)/min_level_route.py $(MIN_LEVEL_SCRIPTS)/min_level_splice.py
	$(MIN_LEVEL_ROUTE) --def-in $< --nets $(MIN_LEVEL_RESULTS)/8_3_nets.txt \
		--passes 8 --def-out $(MIN_LEVEL_RESULTS)/8_3_round1_routed.def \
		--drc $(MIN_LEVEL_REPORTS)/8_3_round1_drc.rpt --named-out $(MIN_LEVEL_RESULTS)/8_3_round2_nets.txt > $(MIN_LEVEL_LOGS)/8_3_round1.log 2>&1
	grep -E '^(held|routed)' $(MIN_LEVEL_LOGS)/8_3_round1.log
	$(MIN_LEVEL_SPLICE) --base $< --routed $(MIN_LEVEL_RESULTS)/8_3_round1_routed.def \
		--nets $(MIN_LEVEL_RESULTS)/8_3_nets.txt --out $@

# Each later round starts with the check of the last one; a round is routed only when a marker
# names a net. The last check says how many nets the markers still name.
MIN_LEVEL_ROUND = $(MIN_LEVEL_RESULTS)/8_3_round

$(MIN_LEVEL_RESULTS)/8_3_route.def: $(MIN_LEVEL_RESULTS)/8_3_round1.def $(MIN_LEVEL_REPORTS)/8_3_start_drc.rpt \
		$(MIN_LEVEL_SCRIPTS)/min_level_check.py
	cp $< $@.part
	cp $(MIN_LEVEL_ROUND)2_nets.txt $@.next
	cp $(MIN_LEVEL_RESULTS)/8_3_nets.txt $@.nets
	last=1; history=$(MIN_LEVEL_RESULTS)/8_3_nets.txt; \
	for round in $(MIN_LEVEL_ROUNDS) end; do \
		$(MIN_LEVEL_CHECK) --def-in $@.part --nets $@.nets \
			--baseline $(MIN_LEVEL_REPORTS)/8_3_start_drc.rpt \
			--report $(MIN_LEVEL_REPORTS)/8_3_round$${last}_check.rpt --named-out $@.checked \
			--rounds $$history \
			> $(MIN_LEVEL_LOGS)/8_3_round$${last}_check.log 2>&1 || exit 1; \
		grep '^check' $(MIN_LEVEL_LOGS)/8_3_round$${last}_check.log | sed "s/^/round $$last: /"; \
		sort -u $@.next $@.checked > $@.list && mv $@.list $@.next && rm $@.checked; \
		[ -s $@.next ] && [ $$round != end ] || break; \
		mv $@.next $(MIN_LEVEL_ROUND)$${round}_nets.txt; \
		cat $(MIN_LEVEL_ROUND)$${round}_nets.txt >> $@.nets; \
		sort -u $@.nets > $@.list && mv $@.list $@.nets; \
		$(MIN_LEVEL_SPLICE) --base $@.part --strip $(MIN_LEVEL_ROUND)$${round}_nets.txt \
			--out $(MIN_LEVEL_ROUND)$${round}_unrouted.def || exit 1; \
		$(MIN_LEVEL_ROUTE) --def-in $(MIN_LEVEL_ROUND)$${round}_unrouted.def \
			--nets $(MIN_LEVEL_ROUND)$${round}_nets.txt --passes 10 \
			--def-out $(MIN_LEVEL_ROUND)$${round}_routed.def --drc $(MIN_LEVEL_REPORTS)/8_3_round$${round}_drc.rpt \
			--named-out $@.next > $(MIN_LEVEL_LOGS)/8_3_round$${round}.log 2>&1 || exit 1; \
		grep -E '^(held|routed)' $(MIN_LEVEL_LOGS)/8_3_round$${round}.log; \
		$(MIN_LEVEL_SPLICE) --base $(MIN_LEVEL_ROUND)$${round}_unrouted.def \
			--routed $(MIN_LEVEL_ROUND)$${round}_routed.def \
			--nets $(MIN_LEVEL_ROUND)$${round}_nets.txt --out $@.part || exit 1; \
		last=$$round; history="$$history $(MIN_LEVEL_ROUND)$${round}_nets.txt"; \
	done
	sort -u $@.nets > $(MIN_LEVEL_RESULTS)/8_3_routed_nets.txt
	sort $(MIN_LEVEL_RESULTS)/8_3_nets.txt > $(MIN_LEVEL_RESULTS)/8_3_changed_nets.txt
	comm -13 $(MIN_LEVEL_RESULTS)/8_3_changed_nets.txt $(MIN_LEVEL_RESULTS)/8_3_routed_nets.txt \
		> $(MIN_LEVEL_RESULTS)/8_3_freed_nets.txt
	echo "nets routed: $$(wc -l < $(MIN_LEVEL_RESULTS)/8_3_routed_nets.txt)," \
		"$$(wc -l < $(MIN_LEVEL_RESULTS)/8_3_freed_nets.txt) of them held nets freed for a later round," \
		"$$(cat $@.next 2>/dev/null | wc -l) nets still named by markers"
	rm -f $@.nets $@.next
	mv $@.part $@

# The spliced DEF, read afresh, is the routed block; placement statuses come from 8_2.
$(MIN_LEVEL_RESULTS)/8_4_route.odb: $(MIN_LEVEL_RESULTS)/8_3_route.def \
		$(MIN_LEVEL_RESULTS)/8_2_place.odb $(MIN_LEVEL_SCRIPTS)/min_level_finish.py
	$(MIN_LEVEL_PYTHON) $(MIN_LEVEL_SCRIPTS)/min_level_finish.py --lef $(MIN_LEVEL_LEFS) --def-in $< \
		--placed $(MIN_LEVEL_RESULTS)/8_2_place.odb --out $@ --verilog $(MIN_LEVEL_RESULTS)/8_4_route.v \
		> $(MIN_LEVEL_LOGS)/8_4_route.log 2>&1

# Extracted as release 1.1's timing ECO extracts, so that both sides of the endpoint comparison
# have one extraction.
$(MIN_LEVEL_RESULTS)/8_4_route.spef: $(MIN_LEVEL_RESULTS)/8_4_route.odb $(MIN_LEVEL_SCRIPTS)/min_level_extract.tcl
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ PLATFORM_DIR=$(MIN_LEVEL_PLATFORM) \
		$(MIN_LEVEL_TCL) $(MIN_LEVEL_SCRIPTS)/min_level_extract.tcl > $(MIN_LEVEL_LOGS)/8_4_extract.log 2>&1

# TIMING REPAIR
# Release 1.1's timing ECO (flow/scripts/eco_timing.tcl) on the routed ECO: SLVT swaps on paths
# within 5 ps of failing at SS and on drivers near their slew limit. The L, R and SL cells of a
# size share outline and pins, so no wire changes. It reads the SPEF, as in release 1.1, and
# writes its database before it extracts again: a database written after an extraction lost M2
# shapes from its GDS (r08, r23).
$(MIN_LEVEL_RESULTS)/8_5_repair.odb: $(MIN_LEVEL_RESULTS)/8_4_route.odb $(MIN_LEVEL_RESULTS)/8_4_route.spef \
		$(ECO_SCRIPT)
	ECO_INPUT_ODB=$< ECO_OUTPUT_ODB=$@ ECO_OUTPUT_DEF=$(MIN_LEVEL_RESULTS)/8_5_repair.def \
		ECO_SPEF=$(MIN_LEVEL_RESULTS)/8_4_route.spef ECO_OUTPUT_VERILOG=$(MIN_LEVEL_RESULTS)/8_5_repair.v \
		ECO_CELLS=0 PLATFORM_DIR=$(MIN_LEVEL_PLATFORM) \
		$(MIN_LEVEL_TCL) $(ECO_SCRIPT) > $(MIN_LEVEL_LOGS)/8_5_repair.log 2>&1
	grep -E '^ECO (swap round|after|slew:|routed)' $(MIN_LEVEL_LOGS)/8_5_repair.log | tail -12

$(MIN_LEVEL_RESULTS)/8_5_repair.spef: $(MIN_LEVEL_RESULTS)/8_5_repair.odb

# Hold at FF on that extraction: a driver of an endpoint below zero takes its slower twin
# (flow/scripts/min_level_hold.tcl). No wire changes, so the extraction is the block's.
$(MIN_LEVEL_RESULTS)/8_min_level.odb: $(MIN_LEVEL_RESULTS)/8_5_repair.odb $(MIN_LEVEL_RESULTS)/8_5_repair.spef \
		$(MIN_LEVEL_SCRIPTS)/min_level_hold.tcl
	HOLD_INPUT_ODB=$< HOLD_SPEF=$(MIN_LEVEL_RESULTS)/8_5_repair.spef HOLD_OUTPUT_ODB=$@ \
		HOLD_OUTPUT_DEF=$(MIN_LEVEL_RESULTS)/8_min_level.def \
		HOLD_OUTPUT_VERILOG=$(MIN_LEVEL_RESULTS)/8_min_level.v PLATFORM_DIR=$(MIN_LEVEL_PLATFORM) \
		$(MIN_LEVEL_TCL) $(MIN_LEVEL_SCRIPTS)/min_level_hold.tcl > $(MIN_LEVEL_LOGS)/8_5_hold.log 2>&1
	grep '^HOLD' $(MIN_LEVEL_LOGS)/8_5_hold.log
	cp $(MIN_LEVEL_RESULTS)/8_5_repair.spef $(MIN_LEVEL_RESULTS)/8_min_level.spef

$(MIN_LEVEL_RESULTS)/8_min_level.def $(MIN_LEVEL_RESULTS)/8_min_level.v \
	$(MIN_LEVEL_RESULTS)/8_min_level.spef: $(MIN_LEVEL_RESULTS)/8_min_level.odb

# ENDPOINT TIMING
# Every endpoint before and after the ECO, in both modes at SS and FF, one corner a session.
MIN_LEVEL_TIMING := $(MIN_LEVEL_REPORTS)/timing
MIN_LEVEL_TABLES := $(foreach stage,before after,$(foreach mode,func shift,$(foreach corner,SS FF, \
	$(MIN_LEVEL_TIMING)/$(stage)/$(mode)_$(corner).tsv)))

min_level_timing_odb = $(if $(filter before,$(1)),$(MIN_LEVEL_START),$(MIN_LEVEL_RESULTS)/8_min_level.odb)
min_level_timing_spef = $(if $(filter before,$(1)),$(MIN_LEVEL_START_SPEF),$(MIN_LEVEL_RESULTS)/8_min_level.spef)

define min_level_table
$(MIN_LEVEL_TIMING)/$(1)/$(2)_$(3).tsv: $(call min_level_timing_odb,$(1)) $(call min_level_timing_spef,$(1)) \
		$(MIN_LEVEL_SCRIPTS)/min_level_endpoints.tcl
	mkdir -p $$(dir $$@)
	env -u FOC_TEST_PORTS_FREE TIMING_ODB=$(call min_level_timing_odb,$(1)) \
		TIMING_SPEF=$(call min_level_timing_spef,$(1)) \
		TIMING_SDC=$(MIN_LEVEL_ROOT)/flow/constraints/$(2).sdc TIMING_CORNER=$(3) TIMING_OUT=$$@ \
		PLATFORM_DIR=$(MIN_LEVEL_PLATFORM) openroad -no_init -no_splash -threads 2 -exit \
		$(MIN_LEVEL_SCRIPTS)/min_level_endpoints.tcl > $$(@:.tsv=.log) 2>&1
endef
$(foreach stage,before after,$(foreach mode,func shift,$(foreach corner,SS FF, \
	$(eval $(call min_level_table,$(stage),$(mode),$(corner))))))

$(MIN_LEVEL_REPORTS)/endpoints.rpt: $(MIN_LEVEL_TABLES) $(MIN_LEVEL_SCRIPTS)/min_level_compare.py
	$(PYTHON_EXE) $(MIN_LEVEL_SCRIPTS)/min_level_compare.py --before $(MIN_LEVEL_TIMING)/before \
		--after $(MIN_LEVEL_TIMING)/after > $@.part; status=$$?; mv $@.part $@; \
	sed -n '1,9p;/^PASS\|^FAIL/,$$p' $@; exit $$status

min-level-timing: $(MIN_LEVEL_REPORTS)/endpoints.rpt

# GDS
# As the flow streams its final GDS: the .lyt names its LEFs relative to the DEF's folder.
$(MIN_LEVEL_RESULTS)/8_min_level.gds: $(MIN_LEVEL_RESULTS)/8_min_level.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(MIN_LEVEL_PLATFORM)/KLayout/asap7.lyt --output $(MIN_LEVEL_RESULTS)/8_min_level.lyt \
		--lef-files $(MIN_LEVEL_LEFS) --reference-dir $(MIN_LEVEL_RESULTS)
	GDS_ALLOW_EMPTY='fakeram.*' KLAYOUT_CMD=$(KLAYOUT_CMD) $(FLOW_HOME)/scripts/klayout.sh -zz \
		-rd design_name=foc -rd in_def=$< -rd in_files="$(MIN_LEVEL_GDS_FILES)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(MIN_LEVEL_RESULTS)/8_min_level.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(MIN_LEVEL_LOGS)/8_6_gds.log 2>&1

# STAGE TIME
min-level-time:
	$(PYTHON_EXE) -c "import sys; seconds = int(open('$(MIN_LEVEL_REPORTS)/stage_time.txt').read().split()[-2]); \
		print(('PASS' if seconds < 3600 else 'FAIL') + f' ECO stage from release 1.1 database to GDS in {seconds} s, limit 3600 s'); \
		sys.exit(seconds >= 3600)"
