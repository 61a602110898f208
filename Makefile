DESIGN := crabapple_psm
BUILD ?= build/$(DESIGN)
NUM_THREADS ?= 8
# Detailed routing is the longest stage and runs alone, so it gets more threads. The count is
# pinned, because the router's result can depend on it.
ROUTE_THREADS ?= 12
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PYTHON_EXE ?= python3
export PYTHON_EXE
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

export BUILD_DIR := $(BUILD)
export SYNTH_DIR := $(BUILD)/synth
export NUM_THREADS
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null)
# A stage script and every flow file that it sources, followed down the source lines, so that each
# stage hashes only what it reads.
sources = $(1) $(foreach file,$(shell sed -n 's|^source \(flow/[^ ]*\)$$|\1|p' $(1)),$(call sources,$(file)))
stage_inputs = $(sort $(call sources,flow/$(DESIGN)/$(1).tcl)) design.json
# The design's sources: release 1.0's, or a patched copy's when DESIGN_JSON names the copy's.
DESIGN_JSON ?= design.json
export DESIGN_JSON
RTL := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/$(DESIGN)_func.sdc
export NETLIST
export SDC

.PHONY: all synth floorplan pdn place stitch cts grt route eco final views bench reset-check early check cases ci signoff \
	signoff-run low-power-signoff scan-check clock-report vt-mix rf-port-slack check-final views-check \
	check-faults-early check-faults-final picture utilization clean

all: final

# STAGES
# A stage reruns only when the hash of its command and inputs differs from the one stored beside
# its output. Content, not time stamps, decides, because every checkout lays the files anew.
#   $(1) stage, $(2) output, $(3) inputs, $(4) command
define run_stage
$(call run_stage_in,$(BUILD)/$(1),$(1),$(2),$(3),$(4))
endef

# The same for a stage whose folder lies elsewhere than $(BUILD).
#   $(1) folder, $(2) name, $(3) output, $(4) inputs, $(5) command
define run_stage_in
	@mkdir -p $(1)
	@inputs="$$( { echo '$(5) $(TOOL_VERSIONS)'; cat $(4); } | sha256sum | cut -d' ' -f1 )"; \
	if [ -f $(3) ] && [ "$$inputs" = "$$(cat $(1)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "$(2): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(1)/inputs.sha256; \
	  start=$$(date +%s); \
	  echo "$(2): running, log in $(1)/$(2).log"; \
	  if $(5) > $(1)/$(2).log 2>&1; then \
	    echo "$$inputs" > $(1)/inputs.sha256; \
	    echo "$(2): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 25 $(1)/$(2).log; \
	    echo "$(2): FAILED after $$(( $$(date +%s) - start )) s, log in $(1)/$(2).log"; \
	    exit 1; \
	  fi; \
	fi
endef

synth:
	$(call run_stage,synth,$(SYNTH_NETLIST),$(DESIGN_JSON) $(RTL) $(call stage_inputs,synth),\
	  yosys -c flow/$(DESIGN)/synth.tcl)

floorplan: $(if $(filter $(SYNTH_NETLIST),$(NETLIST)),synth)
	$(call run_stage,floorplan,$(BUILD)/floorplan/$(DESIGN).odb,\
	  $(call stage_inputs,floorplan) $(NETLIST) $(SDC),\
	  $(OPENROAD) flow/$(DESIGN)/floorplan.tcl)

pdn: floorplan
	$(call run_stage,pdn,$(BUILD)/pdn/$(DESIGN).odb,\
	  $(call stage_inputs,pdn) $(SDC) $(BUILD)/floorplan/inputs.sha256,\
	  $(OPENROAD) flow/$(DESIGN)/pdn.tcl)

place: pdn
	$(call run_stage,place,$(BUILD)/place/$(DESIGN).odb,\
	  $(call stage_inputs,place) scripts/rf_port_slack.tcl scripts/layout_picture.py $(SDC) \
	    $(BUILD)/pdn/inputs.sha256,\
	  $(OPENROAD) flow/$(DESIGN)/place.tcl)

stitch: place
	$(call run_stage,stitch,$(BUILD)/stitch/$(DESIGN).odb,\
	  $(call stage_inputs,stitch) $(SDC) $(BUILD)/place/inputs.sha256,\
	  $(OPENROAD) flow/$(DESIGN)/stitch.tcl)

cts: stitch
	$(call run_stage,cts,$(BUILD)/cts/$(DESIGN).odb,\
	  $(call stage_inputs,cts) scripts/rf_port_slack.tcl $(SDC) $(BUILD)/stitch/inputs.sha256,\
	  $(OPENROAD) flow/$(DESIGN)/cts.tcl)

grt: cts
	$(call run_stage,grt,$(BUILD)/grt/$(DESIGN).odb,\
	  $(call stage_inputs,grt) $(SDC) $(BUILD)/cts/inputs.sha256,\
	  $(OPENROAD) flow/$(DESIGN)/grt.tcl)

route: grt
	$(call run_stage,route,$(BUILD)/route/$(DESIGN).odb,\
	  $(call stage_inputs,route) $(SDC) $(BUILD)/grt/inputs.sha256,\
	  env NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/$(DESIGN)/route.tcl)

# Repair on the extracted wires, and the routing of what it changed.
eco: route
	$(call run_stage,eco,$(BUILD)/eco/$(DESIGN).odb,\
	  $(call stage_inputs,eco) $(SDC) $(BUILD)/route/inputs.sha256,\
	  env NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/$(DESIGN)/eco.tcl)

final: eco
	$(call run_stage,final,$(BUILD)/final/$(DESIGN).gds,\
	  $(call stage_inputs,final) scripts/rf_port_slack.tcl scripts/routed_picture.py $(SDC) \
	    $(BUILD)/eco/inputs.sha256,\
	  $(OPENROAD) flow/$(DESIGN)/final.tcl)

# Each corner's views come from a session of its own, so that no model mixes corners.
views: final
	$(call run_stage,views,$(BUILD)/views/$(DESIGN)_FF.lib,\
	  $(call stage_inputs,views) scripts/write_netlist.tcl constraints/$(DESIGN)_shift.sdc $(SDC) \
	    $(BUILD)/final/inputs.sha256,\
	  bash -c "CORNER=SS $(OPENROAD) flow/$(DESIGN)/views.tcl && CORNER=FF $(OPENROAD) flow/$(DESIGN)/views.tcl")

# CHECKS
# Integration checks of the hand-off views: pins, obstructions and ports against the frozen plan,
# the GDS and each other, and the Liberty in a one-instance top against flat timing at SS and FF.
views-check: views
	bash scripts/check_views.sh $(BUILD)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-bench

reset-check:
	bash scripts/reset_x_check.sh rtl build/reset_x

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).odb

check: place
	$(OPENROAD) scripts/check_floorplan.tcl

check-final: final
	DATABASE=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl

cases:
	$(PYTHON_EXE) model/gen_cases.py tests/cases

utilization: synth
	tclsh scripts/utilization.tcl $(BUILD)/synth/$(DESIGN).stat.json

scan-check: final
	bash scripts/scan_shift_check.sh $(BUILD)/final/$(DESIGN).odb $(BUILD)/cts/scan_chains.txt $(BUILD)/scan_shift

clock-report: final
	DATABASE=$(BUILD)/final/$(DESIGN).odb SPEF=$(BUILD)/final/$(DESIGN).spef $(OPENROAD) scripts/clock_report.tcl

picture: place
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/place/$(DESIGN).def $(BUILD)/place/$(DESIGN).png

# LANES
# CI and sign-off run their steps in lanes side by side. lane_function defines the shell function
# lane, which makes each step in turn with its output in a log of its own and prints a result line,
# and on a failure the log's last lines.
#   $(1) prefix of the result lines, $(2) log folder, $(3) lines of a failed step's log to print
define lane_function
lane() { \
  for step in "$$@"; do \
    start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step > $(2)/$$step.log 2>&1; then \
      echo "$(1): $$step passed in $$(( $$(date +%s) - start )) s"; \
    else \
      echo "$(1): $$step FAILED in $$(( $$(date +%s) - start )) s, log in $(2)/$$step.log"; \
      tail -n $(3) $(2)/$$step.log; \
    fi; \
  done; \
}
endef

# Counts the result lines of every lane, and passes only when each of the steps passed.
#   $(1) prefix of the result lines, $(2) log folder, $(3) the steps
define lane_tally
passed=$$(cat $(2)/*.lane | grep -c '^$(1): [^ ]* passed'); \
failed=$$(cat $(2)/*.lane | grep -c '^$(1): [^ ]* FAILED'); \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -eq $(words $(3)) ]
endef

# CONTINUOUS INTEGRATION
# The benches run beside the flow of the release in production, 1.4. Once its placed database exists,
# its checks run in two more lanes side by side. Every step runs even when an earlier one fails, so one
# run reports all of them, except that the placed checks are not started on a failed build, which would
# rebuild it twice at once; they are then counted as failed.
CI_CHECKS := bench reset-check cfg-hold-bench cfg-hold-reset-check cfg-hold-unmended-bench
CI_BUILD := cfg-hold-place
CI_PLACED := cfg-hold-early cfg-hold-check
CI_FAULTS := cfg-hold-check-faults-early
CI_LOGS := build/ci-logs

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*; \
	$(call lane_function,ci,$(CI_LOGS),30); \
	lane $(CI_CHECKS) > $(CI_LOGS)/checks.lane & \
	lane $(CI_BUILD) > $(CI_LOGS)/build.lane; \
	if grep -q FAILED $(CI_LOGS)/build.lane; then \
	  for step in $(CI_PLACED) $(CI_FAULTS); do echo "ci: $$step FAILED, not run after a failed build"; done \
	    > $(CI_LOGS)/placed.lane; \
	else \
	  lane $(CI_PLACED) > $(CI_LOGS)/placed.lane & \
	  lane $(CI_FAULTS) > $(CI_LOGS)/faults.lane; \
	fi; \
	wait; \
	cat $(CI_LOGS)/*.lane; \
	$(call lane_tally,ci,$(CI_LOGS),$(CI_CHECKS) $(CI_BUILD) $(CI_PLACED) $(CI_FAULTS))

# SIGN-OFF
# Rebuilds whatever changed up to GDS and the hand-off views of release 1.4, then runs the sign-off
# command on it in one lane and the project's own checks in two more beside it. Releases 1.0 to 1.3
# are left out: their targets stay, and the README names the commit at which they last ran. Every
# step runs even when an earlier one fails. Each step's output is in build/signoff-logs. RECORD=1
# renews 1.4's row of runs/signoff.csv with this run's figures.
CFG_HOLD_CHECKS := cfg-hold-scan-check cfg-hold-reset-check cfg-hold-vt-mix cfg-hold-check-final \
	cfg-hold-utilization cfg-hold-rf-port-slack
CFG_HOLD_LAYOUT_CHECKS := cfg-hold-views-check cfg-hold-clock-report cfg-hold-hold-buffers \
	cfg-hold-eco-markers cfg-hold-hold-eco-markers cfg-hold-clock-frozen cfg-hold-check-faults-final
SIGNOFF_LOGS := build/signoff-logs

signoff: cfg-hold-views
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*; \
	$(call lane_function,signoff,$(SIGNOFF_LOGS),0); \
	lane cfg-hold-signoff-run > $(SIGNOFF_LOGS)/signoff.lane & \
	lane $(CFG_HOLD_CHECKS) > $(SIGNOFF_LOGS)/own.lane & \
	lane $(CFG_HOLD_LAYOUT_CHECKS) > $(SIGNOFF_LOGS)/layout.lane; \
	wait; \
	tail -n 3 $(SIGNOFF_LOGS)/cfg-hold-signoff-run.log; \
	cat $(SIGNOFF_LOGS)/*.lane; \
	$(call lane_tally,signoff,$(SIGNOFF_LOGS),cfg-hold-signoff-run $(CFG_HOLD_CHECKS) $(CFG_HOLD_LAYOUT_CHECKS))

# Releases 1.0, 1.1 and 1.3 as the sign-off of commit e095fd7 made them. Output in
# build/signoff-logs-earlier.
OWN_CHECKS := scan-check reset-check vt-mix check-final utilization rf-port-slack views-check clock-report \
	check-faults-early check-faults-final
EDGE_FLAG_CHECKS := edge-flag-scan-check edge-flag-reset-check edge-flag-vt-mix edge-flag-check-final \
	edge-flag-utilization edge-flag-rf-port-slack edge-flag-views-check edge-flag-clock-report
EARLIER_LOGS := build/signoff-logs-earlier

.PHONY: earlier-signoff
earlier-signoff: views edge-flag-views
	@mkdir -p $(EARLIER_LOGS); rm -f $(EARLIER_LOGS)/*; \
	$(call lane_function,signoff,$(EARLIER_LOGS),0); \
	lane signoff-run edge-flag-signoff-run > $(EARLIER_LOGS)/signoff.lane & \
	lane balanced-views balanced-signoff-run > $(EARLIER_LOGS)/balanced.lane & \
	lane $(OWN_CHECKS) $(EDGE_FLAG_CHECKS) > $(EARLIER_LOGS)/own.lane; \
	wait; \
	if grep -q 'balanced-views FAILED' $(EARLIER_LOGS)/balanced.lane; then \
	  for step in $(BALANCED_CHECKS); do echo "signoff: $$step FAILED, not run after a failed build"; done \
	    > $(EARLIER_LOGS)/balanced-checks.lane; \
	else \
	  lane $(BALANCED_CHECKS) > $(EARLIER_LOGS)/balanced-checks.lane; \
	fi; \
	tail -n 3 $(EARLIER_LOGS)/signoff-run.log $(EARLIER_LOGS)/edge-flag-signoff-run.log \
	  $(EARLIER_LOGS)/balanced-signoff-run.log; \
	cat $(EARLIER_LOGS)/*.lane; \
	$(call lane_tally,signoff,$(EARLIER_LOGS),signoff-run edge-flag-signoff-run $(OWN_CHECKS) $(EDGE_FLAG_CHECKS) \
	  balanced-views balanced-signoff-run $(BALANCED_CHECKS))

# Release 1.2 on its own: its build from 1.1's final database, its sign-off and its checks. Output in
# build/signoff-logs-low-power.
LOW_POWER_LOGS := build/signoff-logs-low-power

low-power-signoff: edge-flag-views
	@mkdir -p $(LOW_POWER_LOGS); rm -f $(LOW_POWER_LOGS)/*; \
	$(call lane_function,signoff,$(LOW_POWER_LOGS),0); \
	lane low-power-views low-power-signoff-run > $(LOW_POWER_LOGS)/low-power.lane; \
	if grep -q 'low-power-views FAILED' $(LOW_POWER_LOGS)/low-power.lane; then \
	  for step in $(LOW_POWER_CHECKS); do echo "signoff: $$step FAILED, not run after a failed build"; done \
	    > $(LOW_POWER_LOGS)/low-power-checks.lane; \
	else \
	  lane $(LOW_POWER_CHECKS) > $(LOW_POWER_LOGS)/low-power-checks.lane; \
	fi; \
	tail -n 3 $(LOW_POWER_LOGS)/low-power-signoff-run.log; \
	cat $(LOW_POWER_LOGS)/*.lane; \
	$(call lane_tally,signoff,$(LOW_POWER_LOGS),low-power-views low-power-signoff-run $(LOW_POWER_CHECKS))

signoff-run: views
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j 4 $(if $(RECORD),--record)

vt-mix: final
	DATABASE=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/vt_mix.tcl

rf-port-slack: final
	DATABASE=$(BUILD)/final/$(DESIGN).odb SPEF=$(BUILD)/final/$(DESIGN).spef CLOCK_TREE_BUILT=1 \
	  bash scripts/rf_port_check.sh

check-faults-early: place
	bash tests/checks/run.sh $(BUILD) early

check-faults-final: views
	bash tests/checks/run.sh $(BUILD) final

clean:
	rm -rf $(BUILD)

# RELEASE 1.1: EDGE FLAG ECO
# Release 1.0's sources stay as they are, so the ECO's RTL, model and bench changes are patches, applied
# here to a copy. The copy's design JSON names the copy's files from the project's root, and each bench
# run reads the copy's cases, which the patched generator writes.
EDGE_FLAG := build/edge_flag
EDGE_FLAG_SOURCE := $(EDGE_FLAG)/source

.PHONY: edge-flag-source edge-flag-bench edge-flag-synth edge-flag-eco edge-flag-final edge-flag-views edge-flag-signoff-run \
	edge-flag-scan-check edge-flag-reset-check edge-flag-vt-mix edge-flag-check-final edge-flag-utilization \
	edge-flag-rf-port-slack edge-flag-views-check edge-flag-clock-report

# The copy is made beside the old one and takes its place only when its content differs, so that a
# sign-off lane that makes it again never pulls it from under a run that reads it. Lanes that make it
# at the same moment take turns under a lock: two at once shared the folder of the new copy, and
# one of them stopped on a patch that found no file (run r19).
edge-flag-source:
	@mkdir -p $(EDGE_FLAG)
	flock $(EDGE_FLAG)/source.lock $(MAKE) --no-print-directory edge-flag-source-locked

# A patched copy of the sources: the patches applied in order to a copy of release 1.0's design, bench,
# model and tests, the cases written by the patched generator, and a design JSON that names the copy.
# The new copy replaces the old one only when its content differs.
#   $(1) the copy's folder, $(2) the patch files in the order applied
define patched_source
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r design.json rtl tb model tests $(1).new
	for file in $(2); do \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(1).new < $$file || exit 1; \
	done
	rm -rf $(1).new/tests/cases
	$(PYTHON_EXE) $(1).new/model/gen_cases.py $(1).new/tests/cases
	$(PYTHON_EXE) scripts/copy_design_json.py $(1).new/design.json $(1) $(1).new/design.json
	if diff -rq -x __pycache__ $(1).new $(1) > /dev/null 2>&1; then \
	  rm -rf $(1).new; \
	else \
	  rm -rf $(1) && mv $(1).new $(1); \
	fi
endef

.PHONY: edge-flag-source-locked
edge-flag-source-locked:
	$(call patched_source,$(EDGE_FLAG_SOURCE),$(sort $(wildcard eco/edge_flag/*.patch)))

EDGE_FLAG_CONFIG := signoff/$(DESIGN)_edge_flag.toml

# The main synthesis script on the patched copy. Both netlists are also written as JSON, with the
# cells' pin directions, for the cone search of the ECO.
netlist_json = env LIBERTY_DIR=$(EDGE_FLAG)/synth/lib NETLIST=$(1) JSON=$(2) yosys -q -c scripts/netlist_json.tcl

edge-flag-synth: edge-flag-source synth
	$(call run_stage_in,$(EDGE_FLAG)/synth,edge-flag-synth,$(EDGE_FLAG)/synth/$(DESIGN)_start.json,\
	  $(EDGE_FLAG_SOURCE)/design.json $(addprefix $(EDGE_FLAG_SOURCE)/,$(RTL)) $(call stage_inputs,synth) \
	    scripts/netlist_json.tcl $(SYNTH_NETLIST),\
	  bash -c "env DESIGN_JSON=$(EDGE_FLAG_SOURCE)/design.json SYNTH_DIR=$(EDGE_FLAG)/synth yosys -c flow/$(DESIGN)/synth.tcl \
	    && $(call netlist_json,$(EDGE_FLAG)/synth/$(DESIGN).v,$(EDGE_FLAG)/synth/$(DESIGN).json) \
	    && $(call netlist_json,$(SYNTH_NETLIST),$(EDGE_FLAG)/synth/$(DESIGN)_start.json)")

# The patch on release 1.0's final database, and its detailed route
edge-flag-eco: final edge-flag-synth
	$(call run_stage_in,$(EDGE_FLAG)/eco,edge-flag-eco,$(EDGE_FLAG)/eco/$(DESIGN).odb,\
	  $(call stage_inputs,edge_flag) scripts/eco_cones.py $(SDC) $(BUILD)/final/inputs.sha256 \
	    $(EDGE_FLAG)/synth/inputs.sha256,\
	  env BUILD_DIR=$(EDGE_FLAG) START_DIR=$(BUILD) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/$(DESIGN)/edge_flag.tcl)

edge-flag-final: edge-flag-eco
	$(call run_stage_in,$(EDGE_FLAG)/final,edge-flag-final,$(EDGE_FLAG)/final/$(DESIGN).gds,\
	  $(call stage_inputs,final) scripts/rf_port_slack.tcl scripts/routed_picture.py $(SDC) \
	    $(EDGE_FLAG)/eco/inputs.sha256,\
	  env BUILD_DIR=$(EDGE_FLAG) $(OPENROAD) flow/$(DESIGN)/final.tcl)

edge-flag-views: edge-flag-final
	$(call run_stage_in,$(EDGE_FLAG)/views,edge-flag-views,$(EDGE_FLAG)/views/$(DESIGN)_FF.lib,\
	  $(call stage_inputs,views) scripts/write_netlist.tcl constraints/$(DESIGN)_shift.sdc $(SDC) \
	    $(EDGE_FLAG)/final/inputs.sha256,\
	  env BUILD_DIR=$(EDGE_FLAG) bash -c "CORNER=SS $(OPENROAD) flow/$(DESIGN)/views.tcl && CORNER=FF $(OPENROAD) flow/$(DESIGN)/views.tcl")

# CHECKS OF RELEASE 1.1
# CI runs the bench of the patched copy too, so that the patches keep applying and their function
# keeps passing for the releases built on it.
edge-flag-bench: edge-flag-source
	signoff run $(EDGE_FLAG_CONFIG) --only design,bench -j 4 --out build/signoff-edge-flag-bench

edge-flag-signoff-run: edge-flag-views
	signoff run $(EDGE_FLAG_CONFIG) -D build=$(EDGE_FLAG) -D start=$(BUILD) -j 4 $(if $(RECORD),--record)

edge-flag-scan-check: edge-flag-final
	bash scripts/scan_shift_check.sh $(EDGE_FLAG)/final/$(DESIGN).odb $(EDGE_FLAG)/eco/scan_chains.txt $(EDGE_FLAG)/scan_shift

edge-flag-reset-check: edge-flag-source
	bash scripts/reset_x_check.sh $(EDGE_FLAG_SOURCE)/rtl $(EDGE_FLAG)/reset_x

edge-flag-vt-mix: edge-flag-final
	DATABASE=$(EDGE_FLAG)/final/$(DESIGN).odb $(OPENROAD) scripts/vt_mix.tcl

edge-flag-check-final: edge-flag-final
	BUILD_DIR=$(EDGE_FLAG) DATABASE=$(EDGE_FLAG)/final/$(DESIGN).odb \
	  FLOORPLAN_DATABASE=$(BUILD)/floorplan/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl

edge-flag-utilization: edge-flag-synth
	tclsh scripts/utilization.tcl $(EDGE_FLAG)/synth/$(DESIGN).stat.json

edge-flag-rf-port-slack: edge-flag-final
	DATABASE=$(EDGE_FLAG)/final/$(DESIGN).odb SPEF=$(EDGE_FLAG)/final/$(DESIGN).spef CLOCK_TREE_BUILT=1 \
	  bash scripts/rf_port_check.sh

edge-flag-views-check: edge-flag-views
	bash scripts/check_views.sh $(EDGE_FLAG)

edge-flag-clock-report: edge-flag-final
	DATABASE=$(EDGE_FLAG)/final/$(DESIGN).odb SPEF=$(EDGE_FLAG)/final/$(DESIGN).spef $(OPENROAD) scripts/clock_report.tcl

# RELEASE 1.2: CLOCK POWER
# The clock tree and hold repair are built again on release 1.1's placement. Every stage runs in
# build/low_power from release 1.1's final database, with its function and sources.
LOW_POWER := build/low_power
LOW_POWER_CONFIG := signoff/$(DESIGN)_low_power.toml

.PHONY: low-power-cts low-power-grt low-power-route low-power-eco low-power-final low-power-views \
	low-power-signoff-run low-power-scan-check low-power-vt-mix low-power-check-final low-power-rf-port-slack \
	low-power-views-check low-power-clock-report low-power-hold-buffers low-power-eco-markers

low-power-cts: edge-flag-final
	$(call run_stage_in,$(LOW_POWER)/cts,low-power-cts,$(LOW_POWER)/cts/$(DESIGN).odb,\
	  $(call stage_inputs,low_power_cts) scripts/rf_port_slack.tcl $(SDC) $(EDGE_FLAG)/final/inputs.sha256,\
	  env BUILD_DIR=$(LOW_POWER) START_DIR=$(EDGE_FLAG) $(OPENROAD) flow/$(DESIGN)/low_power_cts.tcl)

low-power-grt: low-power-cts
	$(call run_stage_in,$(LOW_POWER)/grt,low-power-grt,$(LOW_POWER)/grt/$(DESIGN).odb,\
	  $(call stage_inputs,low_power_grt) $(SDC) $(LOW_POWER)/cts/inputs.sha256,\
	  env BUILD_DIR=$(LOW_POWER) $(OPENROAD) flow/$(DESIGN)/low_power_grt.tcl)

low-power-route: low-power-grt
	$(call run_stage_in,$(LOW_POWER)/route,low-power-route,$(LOW_POWER)/route/$(DESIGN).odb,\
	  $(call stage_inputs,route) $(SDC) $(LOW_POWER)/grt/inputs.sha256,\
	  env BUILD_DIR=$(LOW_POWER) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/$(DESIGN)/route.tcl)

low-power-eco: low-power-route
	$(call run_stage_in,$(LOW_POWER)/eco,low-power-eco,$(LOW_POWER)/eco/$(DESIGN).odb,\
	  $(call stage_inputs,low_power_eco) $(SDC) $(LOW_POWER)/route/inputs.sha256,\
	  env BUILD_DIR=$(LOW_POWER) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/$(DESIGN)/low_power_eco.tcl)

low-power-final: low-power-eco
	$(call run_stage_in,$(LOW_POWER)/final,low-power-final,$(LOW_POWER)/final/$(DESIGN).gds,\
	  $(call stage_inputs,final) scripts/rf_port_slack.tcl scripts/routed_picture.py $(SDC) \
	    $(LOW_POWER)/eco/inputs.sha256,\
	  env BUILD_DIR=$(LOW_POWER) $(OPENROAD) flow/$(DESIGN)/final.tcl)

low-power-views: low-power-final
	$(call run_stage_in,$(LOW_POWER)/views,low-power-views,$(LOW_POWER)/views/$(DESIGN)_FF.lib,\
	  $(call stage_inputs,views) scripts/write_netlist.tcl constraints/$(DESIGN)_shift.sdc $(SDC) \
	    $(LOW_POWER)/final/inputs.sha256,\
	  env BUILD_DIR=$(LOW_POWER) bash -c "CORNER=SS $(OPENROAD) flow/$(DESIGN)/views.tcl && CORNER=FF $(OPENROAD) flow/$(DESIGN)/views.tcl")

# CHECKS OF RELEASE 1.2
# The function and sources are release 1.1's, so 1.1's reset check and utilization stand for 1.2 too.
LOW_POWER_CHECKS := low-power-scan-check low-power-vt-mix low-power-check-final low-power-rf-port-slack \
	low-power-views-check low-power-clock-report low-power-hold-buffers low-power-eco-markers

low-power-signoff-run: low-power-views
	signoff run $(LOW_POWER_CONFIG) -D build=$(LOW_POWER) -D start=$(EDGE_FLAG) -D source=$(EDGE_FLAG_SOURCE) -j 4 $(if $(RECORD),--record)

low-power-scan-check: low-power-final
	bash scripts/scan_shift_check.sh $(LOW_POWER)/final/$(DESIGN).odb $(LOW_POWER)/cts/scan_chains.txt $(LOW_POWER)/scan_shift

low-power-vt-mix: low-power-final
	DATABASE=$(LOW_POWER)/final/$(DESIGN).odb $(OPENROAD) scripts/vt_mix.tcl

low-power-check-final: low-power-final
	BUILD_DIR=$(LOW_POWER) DATABASE=$(LOW_POWER)/final/$(DESIGN).odb \
	  FLOORPLAN_DATABASE=$(BUILD)/floorplan/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl

low-power-rf-port-slack: low-power-final
	DATABASE=$(LOW_POWER)/final/$(DESIGN).odb SPEF=$(LOW_POWER)/final/$(DESIGN).spef CLOCK_TREE_BUILT=1 \
	  bash scripts/rf_port_check.sh

low-power-views-check: low-power-views
	bash scripts/check_views.sh $(LOW_POWER)

low-power-clock-report: low-power-final
	DATABASE=$(LOW_POWER)/final/$(DESIGN).odb SPEF=$(LOW_POWER)/final/$(DESIGN).spef $(OPENROAD) scripts/clock_report.tcl

low-power-hold-buffers: low-power-final
	DATABASE=$(LOW_POWER)/final/$(DESIGN).odb LIMIT=1000 $(OPENROAD) scripts/hold_buffers.tcl

# The router's markers after the first pass of an ECO route, set against what the ECO changed: the
# build folder, the stage before the ECO, the ECO's stage and the folder for the marker dumps.
define eco_markers_check
	@mkdir -p $(4)
	DATABASE=$(1)/$(2)/$(DESIGN).odb OUT=$(4)/$(2).tsv $(OPENROAD) scripts/eco_markers_dump.tcl
	DATABASE=$(1)/$(3)/$(DESIGN).odb OUT=$(4)/$(3).tsv $(OPENROAD) scripts/eco_markers_dump.tcl
	$(PYTHON_EXE) scripts/eco_markers.py $(4)/$(2).tsv $(4)/$(3).tsv $(1)/$(3)/drc.rpt-0.rpt
endef

low-power-eco-markers: low-power-eco
	$(call eco_markers_check,$(LOW_POWER),route,eco,$(LOW_POWER)/eco_markers)

# RELEASE 1.3: BALANCED CLOCK
# The clock tree and hold repair of release 1.2 built again on release 1.1's placement, with the gate
# stage and the leaves balanced together and once more on global-route wires, after which no stage
# changes the clock network. Every stage runs in build/balanced from release 1.1's final database,
# with its function and sources. The route and final stages are the shared ones.
BALANCED ?= build/balanced
BALANCED_CONFIG ?= signoff/$(DESIGN)_balanced.toml
# The chain's start: its folder, the target that makes it, the placed database, its scan chain report
# and the hash of its stage, the sources of its function, and the floorplan that its checks compare.
BALANCED_START ?= $(EDGE_FLAG)
BALANCED_START_TARGET ?= edge-flag-final
BALANCED_START_DATABASE ?= $(EDGE_FLAG)/final/$(DESIGN).odb
BALANCED_START_CHAINS ?= $(EDGE_FLAG)/eco/scan_chains.txt
BALANCED_START_HASH ?= $(EDGE_FLAG)/final/inputs.sha256
BALANCED_SOURCE ?= $(EDGE_FLAG_SOURCE)
BALANCED_FLOORPLAN ?= $(BUILD)/floorplan/$(DESIGN).odb
# Settings of the route stage: release 1.4 takes the clock rule off its leaf nets where their slew allows.
BALANCED_ROUTE_ENV ?=
# Release 1.4 repairs hold once more on the ECO's routed extraction, in a stage of its own
# (flow/crabapple_psm/hold_eco.tcl), and its final stage starts from that stage's database.
BALANCED_HOLD_ECO ?=
BALANCED_ROUTED := $(if $(BALANCED_HOLD_ECO),hold_eco,eco)

.PHONY: balanced-cts balanced-grt balanced-route balanced-eco balanced-hold-eco balanced-final balanced-views \
	balanced-signoff-run balanced-scan-check balanced-vt-mix balanced-check-final balanced-rf-port-slack \
	balanced-views-check balanced-clock-report balanced-hold-buffers balanced-eco-markers balanced-hold-eco-markers balanced-clock-stages balanced-estimates \
	balanced-clock-frozen

balanced-cts: $(BALANCED_START_TARGET)
	$(call run_stage_in,$(BALANCED)/cts,balanced-cts,$(BALANCED)/cts/$(DESIGN).odb,\
	  $(call stage_inputs,balanced_cts) scripts/rf_port_slack.tcl $(SDC) $(BALANCED_START_HASH),\
	  env BUILD_DIR=$(BALANCED) START_DATABASE=$(BALANCED_START_DATABASE) START_CHAINS=$(BALANCED_START_CHAINS) \
	    $(OPENROAD) flow/$(DESIGN)/balanced_cts.tcl)

balanced-grt: balanced-cts
	$(call run_stage_in,$(BALANCED)/grt,balanced-grt,$(BALANCED)/grt/$(DESIGN).odb,\
	  $(call stage_inputs,balanced_grt) $(SDC) $(BALANCED)/cts/inputs.sha256,\
	  env BUILD_DIR=$(BALANCED) $(OPENROAD) flow/$(DESIGN)/balanced_grt.tcl)

balanced-route: balanced-grt
	$(call run_stage_in,$(BALANCED)/route,balanced-route,$(BALANCED)/route/$(DESIGN).odb,\
	  $(call stage_inputs,route) $(SDC) $(BALANCED)/grt/inputs.sha256,\
	  env BUILD_DIR=$(BALANCED) $(BALANCED_ROUTE_ENV) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/$(DESIGN)/route.tcl)

balanced-eco: balanced-route
	$(call run_stage_in,$(BALANCED)/eco,balanced-eco,$(BALANCED)/eco/$(DESIGN).odb,\
	  $(call stage_inputs,balanced_eco) $(SDC) $(BALANCED)/route/inputs.sha256,\
	  env BUILD_DIR=$(BALANCED) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/$(DESIGN)/balanced_eco.tcl)

balanced-hold-eco: balanced-eco
	$(call run_stage_in,$(BALANCED)/hold_eco,balanced-hold-eco,$(BALANCED)/hold_eco/$(DESIGN).odb,\
	  $(call stage_inputs,hold_eco) $(SDC) $(BALANCED)/eco/inputs.sha256,\
	  env BUILD_DIR=$(BALANCED) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/$(DESIGN)/hold_eco.tcl)

balanced-final: balanced-$(subst _,-,$(BALANCED_ROUTED))
	$(call run_stage_in,$(BALANCED)/final,balanced-final,$(BALANCED)/final/$(DESIGN).gds,\
	  $(call stage_inputs,final) scripts/rf_port_slack.tcl scripts/routed_picture.py $(SDC) \
	    $(BALANCED)/$(BALANCED_ROUTED)/inputs.sha256,\
	  env BUILD_DIR=$(BALANCED) $(if $(BALANCED_HOLD_ECO),FINAL_FROM=$(BALANCED_ROUTED)) $(OPENROAD) flow/$(DESIGN)/final.tcl)

balanced-views: balanced-final
	$(call run_stage_in,$(BALANCED)/views,balanced-views,$(BALANCED)/views/$(DESIGN)_FF.lib,\
	  $(call stage_inputs,views) scripts/write_netlist.tcl constraints/$(DESIGN)_shift.sdc $(SDC) \
	    $(BALANCED)/final/inputs.sha256,\
	  env BUILD_DIR=$(BALANCED) bash -c "CORNER=SS $(OPENROAD) flow/$(DESIGN)/views.tcl && CORNER=FF $(OPENROAD) flow/$(DESIGN)/views.tcl")

# CHECKS OF RELEASE 1.3
# The function and sources are release 1.1's, so 1.1's reset check and utilization stand for 1.3 too.
BALANCED_CHECKS := balanced-scan-check balanced-vt-mix balanced-check-final balanced-rf-port-slack \
	balanced-views-check balanced-clock-report balanced-hold-buffers balanced-eco-markers balanced-clock-frozen

balanced-signoff-run: balanced-views
	signoff run $(BALANCED_CONFIG) -D build=$(BALANCED) -D start=$(BALANCED_START) -D source=$(BALANCED_SOURCE) -j 4 \
	  $(if $(RECORD),--record)

balanced-scan-check: balanced-final
	bash scripts/scan_shift_check.sh $(BALANCED)/final/$(DESIGN).odb $(BALANCED)/cts/scan_chains.txt $(BALANCED)/scan_shift

balanced-vt-mix: balanced-final
	DATABASE=$(BALANCED)/final/$(DESIGN).odb $(OPENROAD) scripts/vt_mix.tcl

balanced-check-final: balanced-final
	BUILD_DIR=$(BALANCED) DATABASE=$(BALANCED)/final/$(DESIGN).odb \
	  FLOORPLAN_DATABASE=$(BALANCED_FLOORPLAN) $(OPENROAD) scripts/check_floorplan.tcl

balanced-rf-port-slack: balanced-final
	DATABASE=$(BALANCED)/final/$(DESIGN).odb SPEF=$(BALANCED)/final/$(DESIGN).spef CLOCK_TREE_BUILT=1 \
	  bash scripts/rf_port_check.sh

balanced-views-check: balanced-views
	bash scripts/check_views.sh $(BALANCED)

balanced-clock-report: balanced-final
	DATABASE=$(BALANCED)/final/$(DESIGN).odb SPEF=$(BALANCED)/final/$(DESIGN).spef $(OPENROAD) scripts/clock_report.tcl

balanced-hold-buffers: balanced-final
	DATABASE=$(BALANCED)/final/$(DESIGN).odb LIMIT=1000 $(OPENROAD) scripts/hold_buffers.tcl

balanced-eco-markers: balanced-eco
	$(call eco_markers_check,$(BALANCED),route,eco,$(BALANCED)/eco_markers)

# The same check on the hold ECO's route, against the ECO's database (release 1.4)
balanced-hold-eco-markers: balanced-hold-eco
	$(call eco_markers_check,$(BALANCED),eco,hold_eco,$(BALANCED)/hold_eco_markers)

# The stage breakdown of the clock arrivals at SS on the final database, for the run record.
balanced-clock-stages: balanced-final
	DATABASE=$(BALANCED)/final/$(DESIGN).odb SPEF=$(BALANCED)/final/$(DESIGN).spef CORNER=SS \
	  OUT=$(BALANCED)/clock_stages_SS.tsv $(OPENROAD) scripts/clock_stages.tcl
	$(PYTHON_EXE) scripts/clock_stages.py $(BALANCED)/clock_stages_SS.tsv

# The clock network after the global route stage's repair, after the ECO and in the final database,
# each set against the snapshot written after the last balance.
balanced-clock-frozen: balanced-final
	@mkdir -p $(BALANCED)/clock_frozen
	for stage in grt eco $(if $(BALANCED_HOLD_ECO),hold_eco) final; do \
	  DATABASE=$(BALANCED)/$$stage/$(DESIGN).odb REFERENCE=$(BALANCED)/grt/clock_network.txt \
	    OUT=$(BALANCED)/clock_frozen/$$stage.txt $(OPENROAD) scripts/clock_snapshot.tcl || exit 1; \
	done

# The plan's estimates before the route, on the global route database with the global-route
# parasitics written after its repair (one file serves every corner, since the estimate's wires are
# the same): insertion and skew at SS, register clock pin slew at SS and TT, hold endpoints and
# buffers by class at FF and TT, power at TT with the default activity.
BALANCED_GRT_SPEF := $(BALANCED)/grt/repaired_SS.spef

balanced-estimates: balanced-grt
	@mkdir -p $(BALANCED)/estimates
	DATABASE=$(BALANCED)/grt/$(DESIGN).odb SPEF=$(BALANCED_GRT_SPEF) \
	  $(OPENROAD) scripts/clock_report.tcl > $(BALANCED)/estimates/clock_report.txt; \
	  [ $$? -le 1 ] && grep -q 'CLOCK REPORT \(PASS\|MISS\)' $(BALANCED)/estimates/clock_report.txt
	for corner in SS TT; do \
	  DATABASE=$(BALANCED)/grt/$(DESIGN).odb SPEF=$(BALANCED_GRT_SPEF) CORNER=$$corner \
	    OUT=$(BALANCED)/estimates/clock_pin_slew_$$corner.tsv $(OPENROAD) scripts/clock_pin_slew.tcl \
	    > $(BALANCED)/estimates/clock_pin_slew_$$corner.txt || exit 1; \
	done
	for corner in FF TT; do \
	  DATABASE=$(BALANCED)/grt/$(DESIGN).odb SPEF=$(BALANCED_GRT_SPEF) CORNER=$$corner MARGIN=0 \
	    $(OPENROAD) scripts/hold_classes.tcl > $(BALANCED)/estimates/hold_classes_$$corner.txt || exit 1; \
	done
	DATABASE=$(BALANCED)/grt/$(DESIGN).odb SPEF=$(BALANCED_GRT_SPEF) \
	  $(OPENROAD) scripts/power_estimate.tcl > $(BALANCED)/estimates/power.txt
	tail -n 12 $(BALANCED)/estimates/*.txt

# RELEASE 1.4: REGISTER PORT FIELDS
# Release 1.3 with the register port's access fields taken at the edge that takes the request. Its
# sources are release 1.1's patched copy with the patches of eco/cfg_hold/ applied after those of
# eco/edge_flag/. The layout is a new run: release 1.0's stages from synthesis to global route place
# the mended function in build/cfg_hold_start, and release 1.3's stages build the clock network, hold
# repair and route on that placement in build/cfg_hold. Its balanced-* targets run as cfg-hold-*.
CFG_HOLD := build/cfg_hold
CFG_HOLD_START := build/cfg_hold_start
CFG_HOLD_SOURCE := $(CFG_HOLD)/source
CFG_HOLD_CONFIG := signoff/$(DESIGN)_cfg_hold.toml
CFG_HOLD_VARS := BALANCED=$(CFG_HOLD) BALANCED_CONFIG=$(CFG_HOLD_CONFIG) BALANCED_START=$(CFG_HOLD_START) \
	BALANCED_START_TARGET=cfg-hold-start BALANCED_START_DATABASE=$(CFG_HOLD_START)/grt/$(DESIGN).odb \
	BALANCED_START_CHAINS=$(CFG_HOLD_START)/cts/scan_chains.txt BALANCED_START_HASH=$(CFG_HOLD_START)/grt/inputs.sha256 \
	BALANCED_SOURCE=$(CFG_HOLD_SOURCE) BALANCED_FLOORPLAN=$(CFG_HOLD_START)/floorplan/$(DESIGN).odb \
	BALANCED_ROUTE_ENV=LEAF_RULE_BOUND=45 BALANCED_HOLD_ECO=1
# Release 1.0's stages on the copy, with their own build folder and netlist.
CFG_HOLD_START_VARS := BUILD=$(CFG_HOLD_START) NETLIST=$(CFG_HOLD_START)/synth/$(DESIGN).v \
	DESIGN_JSON=$(CFG_HOLD_SOURCE)/design.json

.PHONY: cfg-hold-source cfg-hold-source-locked cfg-hold-start cfg-hold-bench cfg-hold-reset-check \
	cfg-hold-utilization cfg-hold-place cfg-hold-early cfg-hold-check cfg-hold-check-faults-early \
	cfg-hold-check-faults-final

cfg-hold-source:
	@mkdir -p $(CFG_HOLD)
	flock $(CFG_HOLD)/source.lock $(MAKE) --no-print-directory cfg-hold-source-locked

cfg-hold-source-locked:
	$(call patched_source,$(CFG_HOLD_SOURCE),$(sort $(wildcard eco/edge_flag/*.patch)) \
	  $(sort $(wildcard eco/cfg_hold/*.patch)))

# Synthesis, floorplan, power grid, placement, stitch, tree and global route of release 1.0's flow. The
# chain of 1.3 keeps the placement and the chain order, and builds the clock network and hold repair anew.
cfg-hold-start: cfg-hold-source
	$(MAKE) --no-print-directory $(CFG_HOLD_START_VARS) grt

cfg-hold-place: cfg-hold-source
	$(MAKE) --no-print-directory $(CFG_HOLD_START_VARS) place

cfg-hold-early: cfg-hold-place
	signoff run $(CFG_HOLD_CONFIG) -D build=$(CFG_HOLD) -D start=$(CFG_HOLD_START) -D source=$(CFG_HOLD_SOURCE) \
	  --early $(CFG_HOLD_START)/place/$(DESIGN).odb

cfg-hold-check: cfg-hold-place
	BUILD_DIR=$(CFG_HOLD_START) DATABASE=$(CFG_HOLD_START)/place/$(DESIGN).odb \
	  FLOORPLAN_DATABASE=$(CFG_HOLD_START)/floorplan/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl

cfg-hold-bench: cfg-hold-source
	signoff run $(CFG_HOLD_CONFIG) -D source=$(CFG_HOLD_SOURCE) --only design,bench,coverage,mutants -j 4 \
	  --out build/signoff-cfg-hold-bench

# The cut test of eco/cfg_hold/02_bench.patch on a copy without the bridge's mend, where it must fail.
# Every report has to come from the cuts, and a build or case fault fails the target.
CFG_HOLD_UNMENDED := build/cfg_hold_unmended
CFG_HOLD_UNMENDED_SOURCE := $(CFG_HOLD_UNMENDED)/source

.PHONY: cfg-hold-unmended-source cfg-hold-unmended-bench
cfg-hold-unmended-source:
	$(call patched_source,$(CFG_HOLD_UNMENDED_SOURCE),$(sort $(wildcard eco/edge_flag/*.patch)) \
	  $(filter-out eco/cfg_hold/01_rtl.patch,$(sort $(wildcard eco/cfg_hold/*.patch))))

cfg-hold-unmended-bench: cfg-hold-unmended-source
	@mkdir -p $(CFG_HOLD_UNMENDED)/bench
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module psm_tb --Mdir $(CFG_HOLD_UNMENDED)/bench/obj -o bench \
	  tb/models/icg_model.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv \
	  $$($(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(CFG_HOLD_UNMENDED_SOURCE)/design.json'))['files']))") \
	  $(CFG_HOLD_UNMENDED_SOURCE)/tb/psm_tb.sv > $(CFG_HOLD_UNMENDED)/bench/compile.log 2>&1
	$(CFG_HOLD_UNMENDED)/bench/obj/bench +test=cfg_cut +cases=$(CFG_HOLD_UNMENDED_SOURCE)/tests/cases \
	  +period_ns=0.943 > $(CFG_HOLD_UNMENDED)/bench/cfg_cut.log 2>&1; \
	grep "^BENCH" $(CFG_HOLD_UNMENDED)/bench/cfg_cut.log; \
	log=$(CFG_HOLD_UNMENDED)/bench/cfg_cut.log; \
	if grep -q "^BENCH PASS" $$log; then \
	  echo "cfg-hold-unmended-bench: FAIL, cfg_cut passes without the bridge's mend"; exit 1; \
	elif ! grep -q "^BENCH FAIL cfg_cut at .* cut [0-9]" $$log; then \
	  echo "cfg-hold-unmended-bench: FAIL, no cut reported, see $$log"; exit 1; \
	elif grep "^BENCH FAIL cfg_cut at" $$log | grep -qv " cut [0-9]"; then \
	  echo "cfg-hold-unmended-bench: FAIL, a report outside the cuts, see $$log"; exit 1; \
	fi; \
	echo "cfg-hold-unmended-bench: PASS, cfg_cut fails without the bridge's mend"

cfg-hold-reset-check: cfg-hold-source
	bash scripts/reset_x_check.sh $(CFG_HOLD_SOURCE)/rtl $(CFG_HOLD)/reset_x

cfg-hold-utilization: cfg-hold-start
	tclsh scripts/utilization.tcl $(CFG_HOLD_START)/synth/$(DESIGN).stat.json

# Every other step of 1.4 is release 1.3's target on 1.4's folders: cfg-hold-route makes balanced-route
# with them, and so on.
cfg-hold-%:
	$(MAKE) --no-print-directory $(CFG_HOLD_VARS) balanced-$*

# The planted faults of the project's own checks, on 1.4's placed database and on its final database
cfg-hold-check-faults-early: cfg-hold-place
	bash tests/checks/run.sh $(CFG_HOLD_START) early

cfg-hold-check-faults-final: cfg-hold-views
	FLOORPLAN_DATABASE=$(CFG_HOLD_START)/floorplan/$(DESIGN).odb CHAIN_REPORT=$(CFG_HOLD)/cts/scan_chains.txt \
	  bash tests/checks/run.sh $(CFG_HOLD) final
