BUILD ?= build
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
GATE_MIN_FLOPS ?= 4
SDC_FILE ?= constraints/clary_bdm_func.sdc

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export BUILD THREADS PLATFORM_DIR GATE_MIN_FLOPS SDC_FILE RTL_FILES

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
SDC_FILES := $(SDC_FILE) constraints/clary_bdm_ports.tcl constraints/clary_bdm_common.tcl

.PHONY: synth floorplan place check-floorplan clean FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_2_place.odb

# A stage reruns when the content of its inputs changes. Each stamp holds their hashes
# and is rewritten only when they differ, so make sees a new date only then.
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { rm -f $@; tail -n 30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtimes.txt
endef

$(STAMPS)/1_synth.sha: FORCE
	$(call hash_inputs,flow/synth.tcl design.json $(RTL_FILES),$(PLATFORM_DIR) $(GATE_MIN_FLOPS))

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

$(STAMPS)/2_1_floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call hash_inputs,flow/setup.tcl flow/floorplan.tcl flow/padring.tcl flow/regions.tcl $(SDC_FILES) $<,$(PLATFORM_DIR))

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sha
	$(call run_stage,2_1_floorplan,openroad -no_init -exit flow/floorplan.tcl)

$(STAMPS)/2_2_scan.sha: $(BUILD)/2_1_floorplan.odb FORCE
	$(call hash_inputs,flow/setup.tcl flow/scan_replace.tcl $(SDC_FILES) $<,)

$(BUILD)/2_2_scan.odb: $(STAMPS)/2_2_scan.sha
	$(call run_stage,2_2_scan,openroad -no_init -exit flow/scan_replace.tcl)

$(STAMPS)/2_3_pdn.sha: $(BUILD)/2_2_scan.odb FORCE
	$(call hash_inputs,flow/setup.tcl flow/pdn.tcl $(SDC_FILES) $<,)

$(BUILD)/2_3_pdn.odb: $(STAMPS)/2_3_pdn.sha
	$(call run_stage,2_3_pdn,openroad -no_init -exit flow/pdn.tcl)

$(STAMPS)/3_1_global.sha: $(BUILD)/2_3_pdn.odb FORCE
	$(call hash_inputs,flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/unit_image.py $(SDC_FILES) $<,)

$(BUILD)/3_1_global.odb: $(STAMPS)/3_1_global.sha
	$(call run_stage,3_1_global,openroad -no_init -exit flow/global_place.tcl)

$(STAMPS)/3_2_place.sha: $(BUILD)/3_1_global.odb FORCE
	$(call hash_inputs,flow/setup.tcl flow/place.tcl flow/spares.tcl flow/layout_image.py $(SDC_FILES) $<,)

$(BUILD)/3_2_place.odb: $(STAMPS)/3_2_place.sha
	$(call run_stage,3_2_place,openroad -no_init -exit flow/place.tcl)

.PHONY: cts global-route route eco finish
cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
finish: $(BUILD)/final/clary_bdm.gds

$(STAMPS)/4_cts.sha: $(BUILD)/3_2_place.odb FORCE
	$(call hash_inputs,flow/setup.tcl flow/cts.tcl $(SDC_FILES) $<,)

$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.sha
	$(call run_stage,4_cts,openroad -no_init -exit flow/cts.tcl)

$(STAMPS)/5_1_global_route.sha: $(BUILD)/4_cts.odb FORCE
	$(call hash_inputs,flow/setup.tcl flow/global_route.tcl $(SDC_FILES) $<,)

$(BUILD)/5_1_global_route.odb: $(STAMPS)/5_1_global_route.sha
	$(call run_stage,5_1_global_route,openroad -no_init -exit flow/global_route.tcl)

$(STAMPS)/5_2_route.sha: $(BUILD)/5_1_global_route.odb FORCE
	$(call hash_inputs,flow/setup.tcl flow/routing.tcl flow/detail_route.tcl $(SDC_FILES) $<,)

$(BUILD)/5_2_route.odb: $(STAMPS)/5_2_route.sha
	$(call run_stage,5_2_route,openroad -no_init -exit flow/detail_route.tcl)

$(STAMPS)/5_2_fill.sha: $(BUILD)/5_2_route.odb FORCE
	$(call hash_inputs,flow/setup.tcl flow/route_fill.tcl flow/merge_gds.py flow/seal_fill.py flow/fill_shapes.py $<,$(PDK_ROOT) $(PLATFORM_DIR))

$(BUILD)/objects/5_2_fill_boxes.txt: $(STAMPS)/5_2_fill.sha
	$(call run_stage,5_2_fill,openroad -no_init -exit flow/route_fill.tcl)

$(STAMPS)/5_3_eco.sha: $(BUILD)/5_2_route.odb $(BUILD)/objects/5_2_fill_boxes.txt FORCE
	$(call hash_inputs,flow/setup.tcl flow/routing.tcl flow/eco.tcl flow/eco_slews.tcl flow/eco_unfilled.tcl flow/antenna_pins.txt $(SDC_FILES) $(BUILD)/5_2_route.odb $(BUILD)/objects/5_2_fill_boxes.txt,)

$(BUILD)/5_3_eco.odb: $(STAMPS)/5_3_eco.sha
	$(call run_stage,5_3_eco,openroad -no_init -exit flow/eco.tcl)

$(STAMPS)/6_finish.sha: $(BUILD)/5_3_eco.odb FORCE
	$(call hash_inputs,flow/setup.tcl flow/finish.tcl flow/corner_timing.tcl flow/merge_gds.py flow/seal_fill.py flow/layout_image.py $(SDC_FILES) $<,$(PLATFORM_DIR))

$(BUILD)/final/clary_bdm.gds: $(STAMPS)/6_finish.sha
	$(call run_stage,6_finish,openroad -no_init -exit flow/finish.tcl)

# hand-off views: LEF, Liberty for each corner, netlists, SPEF for each corner, SDC for each mode, GDS
.PHONY: views check-views views-commit check-model
views: $(BUILD)/views/clary_bdm.lef $(BUILD)/views/clary_bdm.bsdl

$(STAMPS)/7_views.sha: $(BUILD)/final/clary_bdm.gds FORCE
	$(call hash_inputs,flow/views.tcl flow/view_corners.tcl flow/view_sdc.tcl flow/view_timing.tcl flow/check_views.tcl constraints/clary_bdm_func.sdc constraints/clary_bdm_shift.sdc constraints/clary_bdm_bist.sdc constraints/clary_bdm_extest.sdc constraints/clary_bdm_ports.tcl constraints/clary_bdm_common.tcl $(BUILD)/final/clary_bdm.odb $<,$(PDK_ROOT) $(PLATFORM_DIR))

$(BUILD)/views/clary_bdm.lef: $(STAMPS)/7_views.sha
	$(call run_stage,7_views,openroad -no_init -exit flow/views.tcl)
	$(call run_stage,check_views,openroad -no_init -exit flow/check_views.tcl)

$(BUILD)/views/clary_bdm.bsdl: flow/boundary.py rtl/boundary_cells.csv flow/padring.tcl
	python3 flow/boundary.py bsdl --out $@

check-views:
	$(call run_stage,check_views,openroad -no_init -exit flow/check_views.tcl)

# the views that the sign-off compares with a fresh build are committed under views/
COMMITTED_VIEWS := clary_bdm.lef $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,clary_bdm_$(corner).lib) \
    $(foreach mode,func shift bist extest,clary_bdm_$(mode).sdc) clary_bdm.bsdl

views-commit: views
	cp $(addprefix $(BUILD)/views/,$(COMMITTED_VIEWS)) views/

# timing models in a wrapper against flat timing of the netlist and SPEF
check-model: views
	$(call run_stage,check_model,sta -no_init -exit flow/check_model.tcl)
	@cat $(BUILD)/reports/check_model.txt

check-floorplan: $(BUILD)/3_2_place.odb
	$(call run_stage,check_floorplan,openroad -no_init -exit flow/check_floorplan.tcl)
	@cat $(BUILD)/reports/check_floorplan.txt

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/*.odb $(BUILD)/*.sdc \
	    $(BUILD)/*.def $(BUILD)/*.png $(BUILD)/1_synth.v $(BUILD)/final $(BUILD)/views

# continuous integration: function checks, the own deck's cases, the flow through placement, early sign-off and the
# floorplan check
.PHONY: ci test test-lanes4 xcheck scan mbist check-chip pinout power antenna drc-own
SIGNOFF_OUT ?= $(BUILD)/signoff

test:
	signoff run signoff/clary_bdm.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# every bench run at four lanes, the configuration that the chip does not build
test-lanes4:
	tests/lanes4/run.sh

# the own deck of the sign-off's drc check on small layouts that break and keep its rule
drc-own:
	tests/drc_own/run.sh

# four-state simulation of the control outputs after reset
xcheck:
	tests/xcheck/run.sh

# shift through every scan chain of the placed netlist
scan: $(BUILD)/3_2_place.odb
	tests/scan/run.sh --db $(BUILD)/3_2_place.odb

# march c- through the tap, fault-free and with a fault in each sram
mbist:
	tests/mbist/run.sh

# tester files from the routed chip, every vector file played on the routed netlist, and the scan capture
# checked against the synthesized netlist
.PHONY: tester sdf-sim check-boundary
TESTER_RUN = tests/tester/run.sh --db $(BUILD)/final/clary_bdm.odb --synth $(BUILD)/1_synth.v --out $(BUILD)/tester
SDF_RUN = tests/sdf/run.sh --db $(BUILD)/final/clary_bdm.odb --tester $(BUILD)/tester --out $(BUILD)/sdf \
    --spef-slow $(BUILD)/views/clary_bdm_slow_1p08V_125C.spef --spef-fast $(BUILD)/views/clary_bdm_fast_1p32V_m40C.spef

tester: $(BUILD)/final/clary_bdm.gds
	$(TESTER_RUN)

# scan shift, memory BIST and the tester vectors with the SDF of the slow and fast corners
sdf-sim: tester views
	$(SDF_RUN)

# the BSDL read back by a BSDL parser, which needs Python 3.12 or later, and the boundary chain traced in the
# synthesized and the final netlist, each against the cell table
BSDL_PYTHON_BASE ?= /usr/bin/python3
BSDL_PARSER_VERSION := 0.12.0
BSDL_VENV := $(BUILD)/venv_bsdl

$(BSDL_VENV)/parser_$(BSDL_PARSER_VERSION):
	rm -rf $(BSDL_VENV)
	$(BSDL_PYTHON_BASE) -m venv $(BSDL_VENV)
	$(BSDL_VENV)/bin/pip install -q cb_bsdl_parser==$(BSDL_PARSER_VERSION)
	touch $@

check-boundary: $(BSDL_VENV)/parser_$(BSDL_PARSER_VERSION) $(BUILD)/final/clary_bdm.gds
	$(BSDL_VENV)/bin/python3 flow/check_boundary.py --bsdl views/clary_bdm.bsdl \
	    --netlist $(BUILD)/1_synth.v --netlist $(BUILD)/final/clary_bdm.v

# clock insertion on the slow corner's extraction, utilization, clock-gate share, pinout and signal layers of the
# finished chip
check-chip: views
	tests/chip/run.sh --db $(BUILD)/final/clary_bdm.odb --spef $(BUILD)/views/clary_bdm_slow_1p08V_125C.spef
	python3 flow/check_layers.py $(BUILD)/final/clary_bdm.def --report $(BUILD)/reports/check_layers.txt

# standard-cell power of three bench runs on the routed netlist, and idle SRAM enables
power: $(BUILD)/final/clary_bdm.gds
	tests/power/run.sh --netlist $(BUILD)/final/clary_bdm.v --spef $(BUILD)/final/clary_bdm.spef

# the kit's antenna deck, counting a diode only where it joins the gate below the checked metal
antenna: $(BUILD)/final/clary_bdm.gds
	tests/antenna/run.sh

# setup and hold slack at the sram pins, a session for each mode and corner
.PHONY: macro-pins
macro-pins: views
	@for mode in func bist; do \
	    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	        CHECK_MODE=$$mode CHECK_CORNER=$$corner openroad -no_init -exit flow/check_macro_pins.tcl \
	            > $(LOGS)/macro_pins_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(LOGS)/macro_pins_$${mode}_$$corner.log; exit 1; }; \
	        cat $(BUILD)/reports/macro_pins_$${mode}_$$corner.txt; \
	    done; \
	done

# slack of the boundary-scan paths and the ports beside them, a session for each mode and corner
.PHONY: boundary-paths
boundary-paths: views
	@for mode in func extest; do \
	    for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	        CHECK_MODE=$$mode CHECK_CORNER=$$corner openroad -no_init -exit flow/boundary_paths.tcl \
	            > $(LOGS)/boundary_paths_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(LOGS)/boundary_paths_$${mode}_$$corner.log; exit 1; }; \
	        cat $(BUILD)/reports/boundary_paths_$${mode}_$$corner.txt; \
	    done; \
	done

# the pinout table of doc/pinout.rst, from the finished chip
pinout: $(BUILD)/final/clary_bdm.gds
	CHECK_DB=$(BUILD)/final/clary_bdm.odb PINOUT_FILE=doc/pinout.rst openroad -no_init -exit flow/write_pinout.tcl

# timing at the pads for doc/port_timing.rst, a session for the slow and the fast corner with the spef of make views
.PHONY: port-timing
port-timing: $(BUILD)/final/clary_bdm.gds views
	CHECK_DB=$(BUILD)/final/clary_bdm.odb PORT_TIMING_FILE=doc/port_timing.rst openroad -no_init -exit flow/port_timing.tcl

ci: test test-lanes4 xcheck mbist drc-own place check-floorplan scan
	signoff run signoff/clary_bdm.toml --early $(BUILD)/3_2_place.odb --out $(SIGNOFF_OUT)/early

# the whole sign-off of the finished chip and of the ECO copy, each with the project's own scripts on it; the
# two run side by side, every step runs, and the target fails if any of them failed
SIGNOFF_ARGS ?=
FINAL := $(BUILD)/final/clary_bdm

define run_steps
	@failed=""; \
	for step in $(1); do \
	    echo "== $$step"; \
	    $$step || failed="$$failed|$$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed steps: $$failed"; exit 1; fi; \
	echo "every step of $@ ran and passed"
endef

.PHONY: signoff signoff-chip signoff-eco power-note-commit
RUN_NAME ?= $(shell git rev-parse --short HEAD)
POWER_NOTE = python3 flow/power_note.py --run $(RUN_NAME) --power $(BUILD)/power/summary.txt \
    --chip $(BUILD)/chip/clary_bdm/reports/check_chip.txt --signoff $(SIGNOFF_OUT)/whole/report.json \
    --ir $(SIGNOFF_OUT)/whole/ir --map $(BUILD)/reports/ir_map.png --map-name images/ir_map.png \
    --out $(BUILD)/reports/power.rst

signoff: $(FINAL).gds views eco-example
	$(MAKE) -j2 --output-sync=target signoff-chip signoff-eco

signoff-chip:
	$(call run_steps,"tests/scan/run.sh --db $(FINAL).odb" \
	    "tests/xcheck/run.sh --netlist $(FINAL).v" \
	    "tests/mbist/run.sh --netlist $(FINAL).v" \
	    "python3 flow/check_layers.py $(FINAL).def --report $(BUILD)/reports/check_layers.txt" \
	    "tests/power/run.sh --netlist $(FINAL).v --spef $(FINAL).spef" \
	    "tests/antenna/run.sh --gds $(FINAL)_unfilled.gds" \
	    "$(MAKE) check-boundary" \
	    "eco/bench.sh --netlist $(FINAL).v --bench tb/clary_bdm_tb.sv --models liberty --test bscan --test sample_burst --test bscan_modes" \
	    "$(TESTER_RUN)" \
	    "$(SDF_RUN)" \
	    "$(MAKE) macro-pins" \
	    "signoff run signoff/clary_bdm.toml --out $(SIGNOFF_OUT)/whole $(SIGNOFF_ARGS)" \
	    "tests/fill/run.sh --db $(FINAL).odb --gds $(FINAL).gds --out $(BUILD)/fill_timing --report $(SIGNOFF_OUT)/whole/report.json" \
	    "tests/chip/run.sh --db $(FINAL).odb --spef $(BUILD)/views/clary_bdm_slow_1p08V_125C.spef --spef $(BUILD)/fill_timing/fill_slow.spef" \
	    "$(POWER_NOTE)" \
	    "python3 flow/exception_table.py --report $(SIGNOFF_OUT)/whole/report.json --work $(BUILD)/exceptions --out $(BUILD)/reports/exceptions.txt")

# the power note and its IR map, as the last make signoff wrote them
power-note-commit:
	cp $(BUILD)/reports/power.rst doc/power.rst
	cp $(BUILD)/reports/ir_map.png doc/images/ir_map.png

# the own scripts of the ECO copy write under its folder
signoff-eco:
	$(call run_steps,"env BUILD=$(ECO_EXAMPLE) tests/scan/run.sh --db $(ECO_EXAMPLE)/clary_bdm.odb" \
	    "python3 flow/check_layers.py $(ECO_EXAMPLE)/clary_bdm.def --report $(ECO_EXAMPLE)/reports/check_layers.txt" \
	    "env BUILD=$(ECO_EXAMPLE) tests/antenna/run.sh --gds $(ECO_EXAMPLE)/clary_bdm_unfilled.gds" \
	    "$(MAKE) eco-example-bench" \
	    "$(ECO_SIGNOFF) --out $(SIGNOFF_OUT)/eco $(SIGNOFF_ARGS)" \
	    "tests/fill/run.sh --db $(ECO_EXAMPLE)/clary_bdm.odb --gds $(ECO_EXAMPLE)/clary_bdm.gds --out $(ECO_EXAMPLE)/fill_timing --report $(SIGNOFF_OUT)/eco/report.json")

# metal-only ECO on the spare cells of the finished chip: eco/example_reset_value.tcl lists the edits, and its
# RTL and bench patches go to a copy of the sources, whose synthesis the ECO's sign-off compares with the layout
.PHONY: eco-example eco-example-bench eco-example-signoff
ECO_EXAMPLE := $(BUILD)/eco_example
ECO_SIGNOFF = signoff run signoff/clary_bdm_eco.toml -D base=$(BUILD)/final/clary_bdm.odb -D eco=$(ECO_EXAMPLE)
ECO_EXAMPLE_PATCHES := eco/example_reset_value_rtl.patch eco/example_reset_value_tb.patch

eco-example: $(ECO_EXAMPLE)/1_synth.v $(ECO_EXAMPLE)/clary_bdm.gds

$(ECO_EXAMPLE)/src/design.json: design.json $(RTL_FILES) tb/clary_bdm_tb.sv $(ECO_EXAMPLE_PATCHES)
	rm -rf $(ECO_EXAMPLE)/src
	mkdir -p $(ECO_EXAMPLE)/src
	cp -r rtl tb $(ECO_EXAMPLE)/src/
	for patch in $(ECO_EXAMPLE_PATCHES); do patch -s --no-backup-if-mismatch -d $(ECO_EXAMPLE)/src -p1 < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); copy = sys.argv[1]; \
	    design["files"] = [copy + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [copy + "/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_EXAMPLE)/src $@

$(ECO_EXAMPLE)/1_synth.v: $(ECO_EXAMPLE)/src/design.json flow/synth.tcl
	$(call run_stage,eco_example_synth,env BUILD=$(ECO_EXAMPLE) RTL_FILES="$(addprefix $(ECO_EXAMPLE)/src/,$(RTL_FILES))" yosys -c flow/synth.tcl)

$(ECO_EXAMPLE)/clary_bdm.gds: $(BUILD)/final/clary_bdm.gds flow/setup.tcl flow/eco_metal.tcl eco/example_reset_value.tcl
	$(call run_stage,eco_example,env BUILD=$(ECO_EXAMPLE) ECO_BASE=$(BUILD)/final/clary_bdm ECO_CHANGE=eco/example_reset_value.tcl openroad -no_init -exit flow/eco_metal.tcl)

# the register run of the patched bench on the ECO netlist, with the kit's Verilog models and with models from
# the kit's Liberty; every run is made, and the target fails if any of them failed
eco-example-bench: eco-example
	@failed=0; \
	for models in kit liberty; do \
	    eco/bench.sh --netlist $(ECO_EXAMPLE)/clary_bdm.v --bench $(ECO_EXAMPLE)/src/tb/clary_bdm_tb.sv \
	        --models $$models --test registers || failed=1; \
	done; \
	exit $$failed

eco-example-signoff: eco-example
	$(ECO_SIGNOFF) --out $(SIGNOFF_OUT)/eco $(SIGNOFF_ARGS)
