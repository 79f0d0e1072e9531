METAL_ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
METAL_ECO_NAME ?= metal_eco
METAL_ECO_PLATFORM := $(METAL_ECO_ROOT)/build/platform/asap7_m7
METAL_ECO_FLOW := $(METAL_ECO_ROOT)/build/flow
METAL_ECO_RESULTS = $(METAL_ECO_FLOW)/results/asap7/foc/$(METAL_ECO_NAME)
METAL_ECO_LOGS = $(METAL_ECO_FLOW)/logs/asap7/foc/$(METAL_ECO_NAME)
METAL_ECO_REPORTS = $(METAL_ECO_FLOW)/reports/asap7/foc/$(METAL_ECO_NAME)
METAL_ECO_SCRIPTS := $(METAL_ECO_ROOT)/flow/scripts

# The released routed block, as make signoff builds it
METAL_ECO_START ?= $(METAL_ECO_FLOW)/results/asap7/foc/base/7_eco.odb
METAL_ECO_START_SPEF ?= $(METAL_ECO_START:.odb=.spef)
# The ECO's own edit step writes this database: the start with the spares wired into the logic,
# no cell added, moved or resized.
METAL_ECO_EDITED ?= $(METAL_ECO_RESULTS)/8_1_edit.odb
# Spare flops that join a clock leaf and a scan chain, one a line: instance, then "port NAME" or
# "gate INSTANCE" for the clock that reaches it. Empty when the ECO takes no flop.
METAL_ECO_FLOPS ?=
METAL_ECO_WIRED = $(if $(METAL_ECO_FLOPS),$(METAL_ECO_RESULTS)/8_1_flops.odb,$(METAL_ECO_EDITED))
METAL_ECO_FINAL = $(METAL_ECO_RESULTS)/8_$(METAL_ECO_NAME)

METAL_ECO_LEFS := $(addprefix $(METAL_ECO_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_128x64.lef)
METAL_ECO_GDS_FILES = $(addprefix $(METAL_ECO_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
# Typical Liberty, so that the routing session finds the clock nets
METAL_ECO_TT_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(METAL_ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz)) \
	$(METAL_ECO_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(METAL_ECO_PLATFORM)/lib/NLDM/fakeram7_128x64.lib
NUM_CORES ?= 4
PYTHON_EXE ?= python3
KLAYOUT_CMD ?= klayout
METAL_ECO_PYTHON = openroad -python -no_init -no_splash -threads $(NUM_CORES) -exit
METAL_ECO_TCL = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: metal-eco metal-eco-route metal-eco-gds metal-eco-timing

# ECO ON THE ROUTED BLOCK
# Each step writes its own file. What reads only the start database (the router's rule check
# of it and the four endpoint tables before the ECO) runs beside the unroute and the first
# routing round, so for that time the stage takes up to twice NUM_CORES threads. The rest of the
# chain waits for it before round 2. The start and the wired databases are brought up to date
# first, so that no target is made on both sides. The four tables after the ECO run at once, at
# two threads each.
METAL_ECO_BEFORE_TABLES = $(filter $(METAL_ECO_TIMING)/before/%,$(METAL_ECO_TABLES))

metal-eco:
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS) $(METAL_ECO_REPORTS)
	status=0; \
	$(MAKE) --no-print-directory $(METAL_ECO_START) $(METAL_ECO_WIRED) || exit 1; \
	( $(MAKE) --no-print-directory $(METAL_ECO_REPORTS)/8_2_start_drc.rpt && \
	  $(MAKE) --no-print-directory -j 2 $(METAL_ECO_BEFORE_TABLES) ) & early=$$!; \
	$(MAKE) --no-print-directory $(METAL_ECO_RESULTS)/8_2_round1.def || status=1; \
	wait $$early || status=1; \
	$(MAKE) --no-print-directory $(METAL_ECO_FINAL).gds || status=1; \
	$(MAKE) --no-print-directory -j 4 $(METAL_ECO_REPORTS)/endpoints.rpt || status=1; \
	exit $$status

metal-eco-route: $(METAL_ECO_FINAL).odb

.DELETE_ON_ERROR:

# SPARE FLOPS
# Each flop of the list hangs on the clock leaf of the nearest flop of its clock and follows
# that flop in its chain.
$(METAL_ECO_RESULTS)/8_1_flops.odb: $(METAL_ECO_EDITED) $(METAL_ECO_FLOPS) $(METAL_ECO_SCRIPTS)/eco_join_flops.py
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS) $(METAL_ECO_REPORTS)
	$(METAL_ECO_PYTHON) $(METAL_ECO_SCRIPTS)/eco_join_flops.py --odb $< --flops $(METAL_ECO_FLOPS) \
		--out $@ --chains $(METAL_ECO_REPORTS)/scan_chains.rpt \
		--report $(METAL_ECO_REPORTS)/8_1_flops.rpt > $(METAL_ECO_LOGS)/8_1_flops.log 2>&1
	grep -v '^flop' $(METAL_ECO_REPORTS)/8_1_flops.rpt

# UNROUTE
# Wires come off the nets whose pins changed; every other net keeps its wiring.
$(METAL_ECO_RESULTS)/8_2_unrouted.def: $(METAL_ECO_WIRED) $(METAL_ECO_START) \
		$(METAL_ECO_SCRIPTS)/eco_unroute.py
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS) $(METAL_ECO_REPORTS)
	$(METAL_ECO_PYTHON) $(METAL_ECO_SCRIPTS)/eco_unroute.py --odb $< --start $(METAL_ECO_START) \
		--def-out $@ --nets $(METAL_ECO_RESULTS)/8_2_nets.txt > $(METAL_ECO_LOGS)/8_2_unroute.log 2>&1
	grep '^nets' $(METAL_ECO_LOGS)/8_2_unroute.log

# ROUTING ROUNDS
# The changed nets are routed in a session of their own, with every other net held, and their
# wiring is spliced into the block's DEF. In the session the held nets are special wires, and
# the router checks neither end-of-line nor corner spacing against those, so each spliced round
# is checked again with every net a regular net (eco_route_check.py), against the same check of
# the start database. The nets that a marker of the session or of that check names (held ones
# too) lose their wires and are routed in the next round with the rest held, up to eight
# rounds; a net named again after two rounds takes the held nets near it along. Round 1 stops
# after eight passes of the router and later rounds after ten: in r24a the markers left after
# those had stayed for 12 and 24 more passes, and the next round clears them.
METAL_ECO_ROUTE = $(METAL_ECO_PYTHON) $(METAL_ECO_SCRIPTS)/eco_route.py --lef $(METAL_ECO_LEFS) \
	--threads $(NUM_CORES) --liberty $(METAL_ECO_TT_LIBS) --sdc $(METAL_ECO_ROOT)/flow/constraints/func.sdc
METAL_ECO_SPLICE = $(PYTHON_EXE) $(METAL_ECO_SCRIPTS)/eco_splice.py
METAL_ECO_CHECK = $(METAL_ECO_PYTHON) $(METAL_ECO_SCRIPTS)/eco_route_check.py --lef $(METAL_ECO_LEFS) \
	--threads $(NUM_CORES)
METAL_ECO_ROUNDS := 2 3 4 5 6 7 8

# The router's rule check of the start database, over the whole die.
$(METAL_ECO_REPORTS)/8_2_start_drc.rpt: $(METAL_ECO_START) $(METAL_ECO_SCRIPTS)/eco_route_check.py
	mkdir -p $(METAL_ECO_REPORTS) $(METAL_ECO_LOGS)
	$(METAL_ECO_CHECK) --start $< --report $@.part > $(METAL_ECO_LOGS)/8_2_start_check.log 2>&1
	grep '^check' $(METAL_ECO_LOGS)/8_2_start_check.log
	mv $@.part $@

$(METAL_ECO_RESULTS)/8_2_round1.def: $(METAL_ECO_RESULTS)/8_2_unrouted.def \
		$(METAL_ECO_SCRIPTS)/eco_route.py $(METAL_ECO_SCRIPTS)/eco_splice.py
	$(METAL_ECO_ROUTE) --def-in $< --nets $(METAL_ECO_RESULTS)/8_2_nets.txt \
		--passes 8 --def-out $(METAL_ECO_RESULTS)/8_2_round1_routed.def \
		--drc $(METAL_ECO_REPORTS)/8_2_round1_drc.rpt --named-out $(METAL_ECO_RESULTS)/8_2_round2_nets.txt \
		> $(METAL_ECO_LOGS)/8_2_round1.log 2>&1
	grep -E '^(held|routed)' $(METAL_ECO_LOGS)/8_2_round1.log
	$(METAL_ECO_SPLICE) --base $< --routed $(METAL_ECO_RESULTS)/8_2_round1_routed.def \
		--nets $(METAL_ECO_RESULTS)/8_2_nets.txt --out $@

# Each later round starts with the check of the last one; a round is routed only when a marker
# names a net. The last check says how many nets the markers still name.
METAL_ECO_ROUND = $(METAL_ECO_RESULTS)/8_2_round

$(METAL_ECO_RESULTS)/8_2_route.def: $(METAL_ECO_RESULTS)/8_2_round1.def $(METAL_ECO_REPORTS)/8_2_start_drc.rpt \
		$(METAL_ECO_SCRIPTS)/eco_route_check.py
	cp $< $@.part
	cp $(METAL_ECO_ROUND)2_nets.txt $@.next
	cp $(METAL_ECO_RESULTS)/8_2_nets.txt $@.nets
	last=1; history=$(METAL_ECO_RESULTS)/8_2_nets.txt; \
	for round in $(METAL_ECO_ROUNDS) end; do \
		$(METAL_ECO_CHECK) --def-in $@.part --nets $@.nets \
			--baseline $(METAL_ECO_REPORTS)/8_2_start_drc.rpt \
			--report $(METAL_ECO_REPORTS)/8_2_round$${last}_check.rpt --named-out $@.checked \
			--rounds $$history \
			> $(METAL_ECO_LOGS)/8_2_round$${last}_check.log 2>&1 || exit 1; \
		grep '^check' $(METAL_ECO_LOGS)/8_2_round$${last}_check.log | sed "s/^/round $$last: /"; \
		sort -u $@.next $@.checked > $@.list && mv $@.list $@.next && rm $@.checked; \
		[ -s $@.next ] && [ $$round != end ] || break; \
		mv $@.next $(METAL_ECO_ROUND)$${round}_nets.txt; \
		cat $(METAL_ECO_ROUND)$${round}_nets.txt >> $@.nets; \
		sort -u $@.nets > $@.list && mv $@.list $@.nets; \
		$(METAL_ECO_SPLICE) --base $@.part --strip $(METAL_ECO_ROUND)$${round}_nets.txt \
			--out $(METAL_ECO_ROUND)$${round}_unrouted.def || exit 1; \
		$(METAL_ECO_ROUTE) --def-in $(METAL_ECO_ROUND)$${round}_unrouted.def \
			--nets $(METAL_ECO_ROUND)$${round}_nets.txt --passes 10 \
			--def-out $(METAL_ECO_ROUND)$${round}_routed.def --drc $(METAL_ECO_REPORTS)/8_2_round$${round}_drc.rpt \
			--named-out $@.next > $(METAL_ECO_LOGS)/8_2_round$${round}.log 2>&1 || exit 1; \
		grep -E '^(held|routed)' $(METAL_ECO_LOGS)/8_2_round$${round}.log; \
		$(METAL_ECO_SPLICE) --base $(METAL_ECO_ROUND)$${round}_unrouted.def \
			--routed $(METAL_ECO_ROUND)$${round}_routed.def \
			--nets $(METAL_ECO_ROUND)$${round}_nets.txt --out $@.part || exit 1; \
		last=$$round; history="$$history $(METAL_ECO_ROUND)$${round}_nets.txt"; \
	done
	sort -u $@.nets > $(METAL_ECO_RESULTS)/8_2_routed_nets.txt
	sort $(METAL_ECO_RESULTS)/8_2_nets.txt > $(METAL_ECO_RESULTS)/8_2_changed_nets.txt
	comm -13 $(METAL_ECO_RESULTS)/8_2_changed_nets.txt $(METAL_ECO_RESULTS)/8_2_routed_nets.txt \
		> $(METAL_ECO_RESULTS)/8_2_freed_nets.txt
	echo "nets routed: $$(wc -l < $(METAL_ECO_RESULTS)/8_2_routed_nets.txt)," \
		"$$(wc -l < $(METAL_ECO_RESULTS)/8_2_freed_nets.txt) of them held nets freed for a later round," \
		"$$(cat $@.next 2>/dev/null | wc -l) nets still named by markers"
	rm -f $@.nets $@.next
	mv $@.part $@

# FINAL DATABASE
# The spliced DEF, read afresh, is the routed block; placement statuses come from the wired
# database.
$(METAL_ECO_FINAL).odb: $(METAL_ECO_RESULTS)/8_2_route.def $(METAL_ECO_WIRED) \
		$(METAL_ECO_SCRIPTS)/eco_finish.py
	$(METAL_ECO_PYTHON) $(METAL_ECO_SCRIPTS)/eco_finish.py --lef $(METAL_ECO_LEFS) --def-in $< \
		--placed $(METAL_ECO_WIRED) --out $@ --verilog $(METAL_ECO_FINAL).v \
		> $(METAL_ECO_LOGS)/8_3_finish.log 2>&1

$(METAL_ECO_FINAL).v: $(METAL_ECO_FINAL).odb

# Extracted as the base flow's timing ECO extracts the start database, so that both sides of the
# endpoint comparison have one extraction.
$(METAL_ECO_FINAL).spef: $(METAL_ECO_FINAL).odb $(METAL_ECO_SCRIPTS)/eco_extract.tcl
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ PLATFORM_DIR=$(METAL_ECO_PLATFORM) \
		$(METAL_ECO_TCL) $(METAL_ECO_SCRIPTS)/eco_extract.tcl > $(METAL_ECO_LOGS)/8_3_extract.log 2>&1

# ENDPOINT TIMING
# Every endpoint before and after the ECO, in both modes at SS and FF, one corner a session.
METAL_ECO_TIMING = $(METAL_ECO_REPORTS)/timing
METAL_ECO_TABLES = $(foreach stage,before after,$(foreach mode,func shift,$(foreach corner,SS FF, \
	$(METAL_ECO_TIMING)/$(stage)/$(mode)_$(corner).tsv)))

metal_eco_timing_odb = $(if $(filter before,$(1)),$(METAL_ECO_START),$(METAL_ECO_FINAL).odb)
metal_eco_timing_spef = $(if $(filter before,$(1)),$(METAL_ECO_START_SPEF),$(METAL_ECO_FINAL).spef)

define metal_eco_table
$(METAL_ECO_TIMING)/$(1)/$(2)_$(3).tsv: $(call metal_eco_timing_odb,$(1)) $(call metal_eco_timing_spef,$(1)) \
		$(METAL_ECO_SCRIPTS)/eco_endpoints.tcl
	mkdir -p $$(dir $$@)
	env -u FOC_TEST_PORTS_FREE TIMING_ODB=$(call metal_eco_timing_odb,$(1)) \
		TIMING_SPEF=$(call metal_eco_timing_spef,$(1)) \
		TIMING_SDC=$(METAL_ECO_ROOT)/flow/constraints/$(2).sdc TIMING_CORNER=$(3) TIMING_OUT=$$@ \
		PLATFORM_DIR=$(METAL_ECO_PLATFORM) openroad -no_init -no_splash -threads 2 -exit \
		$(METAL_ECO_SCRIPTS)/eco_endpoints.tcl > $$(@:.tsv=.log) 2>&1
endef
$(foreach stage,before after,$(foreach mode,func shift,$(foreach corner,SS FF, \
	$(eval $(call metal_eco_table,$(stage),$(mode),$(corner))))))

# A failing comparison is kept as endpoints.rpt.failed, since make deletes a failed target.
$(METAL_ECO_REPORTS)/endpoints.rpt: $(METAL_ECO_TABLES) $(METAL_ECO_SCRIPTS)/eco_compare.py
	rm -f $@.failed
	$(PYTHON_EXE) $(METAL_ECO_SCRIPTS)/eco_compare.py --before $(METAL_ECO_TIMING)/before \
		--after $(METAL_ECO_TIMING)/after > $@.part; status=$$?; \
	sed -n '1,9p;/^PASS\|^FAIL/,$$p' $@.part; \
	if [ $$status = 0 ]; then mv $@.part $@; else mv $@.part $@.failed; fi; exit $$status

metal-eco-timing: $(METAL_ECO_REPORTS)/endpoints.rpt

# GDS
# As the flow streams its final GDS: the .lyt names its LEFs relative to the DEF's folder. The
# spliced DEF is streamed, since the final database is read from it unchanged but for the
# placement statuses.
$(METAL_ECO_FINAL).gds: $(METAL_ECO_RESULTS)/8_2_route.def $(METAL_ECO_FINAL).odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(METAL_ECO_PLATFORM)/KLayout/asap7.lyt --output $(METAL_ECO_FINAL).lyt \
		--lef-files $(METAL_ECO_LEFS) --reference-dir $(METAL_ECO_RESULTS)
	GDS_ALLOW_EMPTY='fakeram.*' KLAYOUT_CMD=$(KLAYOUT_CMD) $(FLOW_HOME)/scripts/klayout.sh -zz \
		-rd design_name=foc -rd in_def=$< -rd in_files="$(METAL_ECO_GDS_FILES)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(METAL_ECO_FINAL).lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(METAL_ECO_LOGS)/8_3_gds.log 2>&1

metal-eco-gds: $(METAL_ECO_FINAL).gds
