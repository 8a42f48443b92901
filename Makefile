SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN    := iommu
OUT       ?= build/$(DESIGN)
LIBRARY   ?= build/lib
THREADS   := 8
PLACE_THREADS := 4
ROUTE_THREADS := 12
RTL_FILES ?= rtl/iommu_pkg.sv $(filter-out rtl/iommu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export OUT LIBRARY RTL_FILES
export TMPDIR := /tmp

# Floorplan to the tree runs at 4 threads, since most of that time goes to
# serial repair and two trials fit side by side. Results repeat exactly only
# at the same thread count. Detailed routing alone takes 12.
OPENROAD := openroad -threads $(THREADS) -no_splash -exit
PLACE_OPENROAD := openroad -threads $(PLACE_THREADS) -no_splash -exit
ROUTE_OPENROAD := openroad -threads $(ROUTE_THREADS) -no_splash -exit
FLOW     := flow/settings.tcl flow/load.tcl flow/func.sdc
LOGS     := $(OUT)/logs

.DELETE_ON_ERROR:
.PHONY: setup synth floorplan pdn scan place placed cts groute route skew eco swap final gds views signoff test early check-library check-floorplan check-clock check-clock-final check-xprop check-scan check-cuts check-units check-final check-views images model FORCE

setup: $(LIBRARY)/cells.txt
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
scan: $(OUT)/4_scan.odb
place: $(OUT)/5_place.odb
placed: $(OUT)/6_placed.odb
cts: $(OUT)/7_cts.odb
groute: $(OUT)/8_groute.odb
route: $(OUT)/9_route.odb
skew: $(OUT)/9_skew.odb
eco: $(OUT)/9_eco.odb
swap: $(OUT)/9_swap.odb
final: $(OUT)/10_final.odb
gds: $(OUT)/10_final.gds

# STAGE INPUT HASHES
# A stage reruns when the content of its inputs changes, not their dates.
define input_hash
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/hash/setup.md5: scripts/setup_library.tcl FORCE
	$(input_hash)
$(OUT)/hash/synth.md5: $(RTL_FILES) flow/synth.tcl flow/settings.tcl $(LIBRARY)/cells.txt FORCE
	$(input_hash)
$(OUT)/hash/floorplan.md5: $(OUT)/1_synth.v flow/floorplan.tcl flow/pins.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/pdn.md5: $(OUT)/2_floorplan.odb flow/pdn.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/scan.md5: $(OUT)/3_pdn.odb flow/scan.tcl flow/slot_bands.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/place.md5: $(OUT)/4_scan.odb flow/place.tcl flow/pins.tcl flow/slot_bands.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/placed.md5: $(OUT)/5_place.odb flow/placed.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/cts.md5: $(OUT)/6_placed.odb flow/cts.tcl flow/hold.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/groute.md5: $(OUT)/7_cts.odb flow/groute.tcl flow/hold.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/route.md5: $(OUT)/8_groute.odb flow/droute.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/skew.md5: $(OUT)/9_route.odb flow/skew.tcl flow/extract.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/eco.md5: $(OUT)/9_skew.odb flow/eco.tcl flow/hold.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/eco_route.md5: $(OUT)/9_eco_guides.odb flow/eco_route.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/extract.md5: $(OUT)/9_eco.odb flow/extract.tcl flow/settings.tcl FORCE
	$(input_hash)
$(OUT)/hash/swap.md5: $(OUT)/9_eco.odb $(OUT)/9_eco_rcx.spef flow/vt_swap.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/final.md5: $(OUT)/9_swap.odb flow/final.tcl $(FLOW) FORCE
	$(input_hash)
$(OUT)/hash/gds.md5: $(OUT)/10_final.odb flow/gds.sh FORCE
	$(input_hash)

# STAGES
$(LIBRARY)/cells.txt: build/hash/setup.md5
	tclsh scripts/setup_library.tcl $(LIBRARY)

$(OUT)/1_synth.v: $(OUT)/hash/synth.md5
	@mkdir -p $(LOGS) $(OUT)/reports
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	tclsh scripts/check_library.tcl $@ $(LIBRARY) | tee $(OUT)/reports/library_synth.txt

$(OUT)/2_floorplan.odb: $(OUT)/hash/floorplan.md5
	$(PLACE_OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(OUT)/3_pdn.odb: $(OUT)/hash/pdn.md5
	$(PLACE_OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; exit 1)

$(OUT)/4_scan.odb: $(OUT)/hash/scan.md5
	$(PLACE_OPENROAD) flow/scan.tcl > $(LOGS)/4_scan.log 2>&1 || (tail -20 $(LOGS)/4_scan.log; exit 1)

$(OUT)/5_place.odb: $(OUT)/hash/place.md5
	$(PLACE_OPENROAD) flow/place.tcl > $(LOGS)/5_place.log 2>&1 || (tail -60 $(LOGS)/5_place.log; exit 1)

$(OUT)/6_placed.odb: $(OUT)/hash/placed.md5
	$(PLACE_OPENROAD) flow/placed.tcl > $(LOGS)/6_placed.log 2>&1 || (tail -60 $(LOGS)/6_placed.log; exit 1)
	tclsh scripts/check_library.tcl $(OUT)/6_placed.v $(LIBRARY) | tee $(OUT)/reports/library_placed.txt

$(OUT)/7_cts.odb: $(OUT)/hash/cts.md5
	$(PLACE_OPENROAD) flow/cts.tcl > $(LOGS)/7_cts.log 2>&1 || (tail -60 $(LOGS)/7_cts.log; exit 1)
	tclsh scripts/check_library.tcl $(OUT)/7_cts.v $(LIBRARY) | tee $(OUT)/reports/library_cts.txt

$(OUT)/8_groute.odb: $(OUT)/hash/groute.md5
	$(OPENROAD) flow/groute.tcl > $(LOGS)/8_groute.log 2>&1 || (tail -60 $(LOGS)/8_groute.log; exit 1)
	tclsh scripts/check_library.tcl $(OUT)/8_groute.v $(LIBRARY) | tee $(OUT)/reports/library_groute.txt

$(OUT)/9_route.odb: $(OUT)/hash/route.md5
	$(ROUTE_OPENROAD) flow/droute.tcl > $(LOGS)/9_route.log 2>&1 || (tail -60 $(LOGS)/9_route.log; exit 1)

$(OUT)/9_skew.odb: $(OUT)/hash/skew.md5
	DATABASE=$(OUT)/9_route.odb SPEF=$(OUT)/9_route.spef $(OPENROAD) flow/extract.tcl > $(LOGS)/9_route_extract.log 2>&1 || (tail -60 $(LOGS)/9_route_extract.log; exit 1)
	$(ROUTE_OPENROAD) flow/skew.tcl > $(LOGS)/9_skew.log 2>&1 || (tail -60 $(LOGS)/9_skew.log; exit 1)

# The ECO stage repairs and routes the changed nets globally, and the stage
# after it routes the whole block from the guides.
$(OUT)/9_eco_guides.odb: $(OUT)/hash/eco.md5
	$(OPENROAD) flow/eco.tcl > $(LOGS)/9_eco.log 2>&1 || (tail -60 $(LOGS)/9_eco.log; exit 1)

$(OUT)/9_eco.odb: $(OUT)/hash/eco_route.md5
	$(ROUTE_OPENROAD) flow/eco_route.tcl > $(LOGS)/9_eco_route.log 2>&1 || (tail -60 $(LOGS)/9_eco_route.log; exit 1)
	tclsh scripts/check_library.tcl $(OUT)/9_eco.v $(LIBRARY) | tee $(OUT)/reports/library_eco.txt

# The routed ECO database is extracted in a session of its own, since
# extraction drops the detailed router's patch shapes from the wires that a
# database written in that session would keep.
$(OUT)/9_eco_rcx.spef: $(OUT)/hash/extract.md5
	DATABASE=$(OUT)/9_eco.odb SPEF=$@ $(OPENROAD) flow/extract.tcl > $(LOGS)/9_extract.log 2>&1 || (tail -60 $(LOGS)/9_extract.log; exit 1)

$(OUT)/9_swap.odb: $(OUT)/hash/swap.md5
	SPEF=$(OUT)/9_eco_rcx.spef $(OPENROAD) flow/vt_swap.tcl > $(LOGS)/9_swap.log 2>&1 || (tail -60 $(LOGS)/9_swap.log; exit 1)
	tclsh scripts/check_library.tcl $(OUT)/9_swap.v $(LIBRARY) | tee $(OUT)/reports/library_swap.txt

$(OUT)/10_final.odb: $(OUT)/hash/final.md5
	$(OPENROAD) flow/final.tcl > $(LOGS)/10_final.log 2>&1 || (tail -60 $(LOGS)/10_final.log; exit 1)
	tclsh scripts/check_library.tcl $(OUT)/10_final.v $(LIBRARY) | tee $(OUT)/reports/library_final.txt

$(OUT)/10_final.gds: $(OUT)/hash/gds.md5
	bash flow/gds.sh $(OUT) > $(LOGS)/10_gds.log 2>&1 || (tail -30 $(LOGS)/10_gds.log; exit 1)

# HAND-OFF VIEWS
# Read from the final database, its GDS and the committed constraints. The
# timing models are written one corner a session, from the extracted SPEF.
VIEWS := $(OUT)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _pg.v .spef _ss.lib _tt.lib _ff.lib) \
    $(VIEWS)/func.sdc $(VIEWS)/scan.sdc

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(OUT)/10_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v $(VIEWS)/$(DESIGN).spef &: $(OUT)/10_final.odb flow/views.tcl $(FLOW)
	@mkdir -p $(@D) $(LOGS) $(OUT)/reports
	$(OPENROAD) flow/views.tcl > $(LOGS)/views.log 2>&1 || (tail -30 $(LOGS)/views.log; exit 1)
	tclsh scripts/check_library.tcl $(VIEWS)/$(DESIGN).v $(LIBRARY) | tee $(OUT)/reports/library_views.txt

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef flow/timing_model.tcl flow/views.sdc $(FLOW)
	CORNER=$$(echo $* | tr a-z A-Z) $(OPENROAD) flow/timing_model.tcl > $(LOGS)/timing_model_$*.log 2>&1 || (tail -30 $(LOGS)/timing_model_$*.log; exit 1)
	@grep "^timing model" $(LOGS)/timing_model_$*.log

$(VIEWS)/%.sdc: flow/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# CHECKS
check-library: $(OUT)/1_synth.v
	@for netlist in $(wildcard $(OUT)/*.v); do \
	    tclsh scripts/check_library.tcl $$netlist $(LIBRARY) || exit 1; \
	done

check-floorplan: $(OUT)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || (grep -v "^\[INFO" $(LOGS)/check_floorplan.log; exit 1)
	@grep "^check_floorplan" $(LOGS)/check_floorplan.log

# Nets across a horizontal cut every 20 um through the slot region, against
# the free vertical tracks there (at most half).
check-cuts: $(OUT)/6_placed.odb
	PLACED_DB=$(OUT)/6_placed.odb $(OPENROAD) scripts/report_cuts.tcl > $(LOGS)/check_cuts.log 2>&1 || failed=1; \
	grep -v "^\[INFO" $(LOGS)/check_cuts.log | tee $(OUT)/reports/cuts.txt; \
	exit $${failed:-0}

# Insertion delay, skew, port register offsets, clock-gate enable slack and
# clock slew from the tree database.
check-clock: $(OUT)/7_cts.odb
	$(PLACE_OPENROAD) scripts/report_clock_tree.tcl > $(LOGS)/report_clock_tree.log 2>&1 || (grep "^report_clock_tree" $(LOGS)/report_clock_tree.log; exit 1)
	@grep "^report_clock_tree" $(LOGS)/report_clock_tree.log

# The same report on the final database with its extracted parasitics.
check-clock-final: $(VIEWS)/$(DESIGN).spef
	CLOCK_DB=$(OUT)/10_final.odb SPEF=$(VIEWS)/$(DESIGN).spef $(PLACE_OPENROAD) scripts/report_clock_tree.tcl > $(LOGS)/report_clock_final.log 2>&1 || (grep "^report_clock_tree" $(LOGS)/report_clock_final.log; exit 1)
	@grep "^report_clock_tree" $(LOGS)/report_clock_final.log

check-xprop: $(OUT)/1_synth.v
	bash scripts/check_xprop.sh $(OUT)/1_synth.v

check-scan: $(OUT)/4_scan.odb
	bash scripts/check_scan_shift.sh $(OUT)/4_scan.odb $(OUT)/reports/scan_chains.txt

check-units:
	bash tests/cases/run_unit_checks.sh

# The abstract against the final database, the GDS top cell, and a few
# Liberty arcs of each corner against OpenSTA on the final database.
check-views: $(VIEW_FILES)
	$(OPENROAD) scripts/check_views.tcl > $(LOGS)/check_views.log 2>&1 || failed=1; \
	grep "^check_views" $(LOGS)/check_views.log | tee $(OUT)/reports/views.txt; \
	exit $${failed:-0}

# SIGN-OFF
# The CI test: the testbench on the RTL, its coverage and its mutants. The
# goals come from the layout, so the whole run under make signoff judges them.
test:
	signoff run signoff/iommu.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

early: $(OUT)/5_place.odb
	signoff run signoff/iommu.toml --early $(OUT)/5_place.odb --out build/signoff/iommu.early

model:
	bash model/run.sh

# PICTURES
# The committed pictures in runs/ are made by this target from the final
# database, its GDS and the global-route congestion map.
images: $(OUT)/10_final.gds
	DATABASE=$(OUT)/10_final.odb BOXES=$(OUT)/reports/boxes_final.txt $(OPENROAD) flow/layout_image.tcl > $(LOGS)/images.log 2>&1
	$(PYTHON_EXE) flow/routed_image.py $(OUT)/10_final.gds $(OUT)/reports/boxes_final.txt runs/routed.png 200
	$(PYTHON_EXE) flow/congestion_image.py $(OUT)/reports/congestion.rpt $(OUT)/reports/boxes_final.txt runs/congestion.png 200

# FULL SIGN-OFF
# Rebuilds every stage that is out of date, runs the sign-off command on the
# final layout and then the project's own checks. Every step runs, and the
# target fails if any of them failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(OUT)/10_final.gds
	@failed=0; \
	signoff run signoff/iommu.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory check-final || failed=1; \
	exit $$failed

check-final: $(OUT)/10_final.gds
	@failed=0; \
	for netlist in 1_synth 6_placed 7_cts 8_groute 9_eco 9_swap 10_final; do \
	    tclsh scripts/check_library.tcl $(OUT)/$$netlist.v $(LIBRARY) || failed=1; \
	done; \
	bash scripts/check_xprop.sh $(OUT)/10_final.v || failed=1; \
	bash scripts/check_scan_shift.sh $(OUT)/10_final.odb $(OUT)/reports/scan_chains.txt || failed=1; \
	PLACED_DB=$(OUT)/10_final.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_final_floorplan.log 2>&1 || failed=1; \
	grep "^check_floorplan" $(LOGS)/check_final_floorplan.log || failed=1; \
	echo "check-final: $$( [ $$failed = 0 ] && echo PASS || echo FAIL )"; \
	exit $$failed
