.PHONY: cts groute route final gds views views-check check-bad-views clock-report clock-report-bad backend route-image

FINAL_ECO ?= vt
export FINAL_ECO
define run_stage
	mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }
endef

# content stamps, as for the front-end stages: each stage hashes its input database, its script and
# the settings it reads, so a fresh checkout with new file dates does not rebuild a stage whose inputs
# are unchanged
$(BUILD_DIR)/5_cts.stamp: FORCE $(BUILD_DIR)/4_place.odb flow/5_cts.tcl flow/5_shift.tcl flow/backend.tcl constraints/func.sdc constraints/shift.sdc
	$(call stamp,libraries|synthesis|scan|placement|clock tree)

$(BUILD_DIR)/6_groute.stamp: FORCE $(BUILD_DIR)/5_cts.odb flow/6_groute.tcl flow/6_shift.tcl flow/backend.tcl constraints/func.sdc constraints/shift.sdc
	$(call stamp,libraries|synthesis|placement|global route)

$(BUILD_DIR)/7_route.stamp: FORCE $(BUILD_DIR)/6_groute.odb flow/7_route.tcl flow/backend.tcl
	$(call stamp,libraries|placement)

$(BUILD_DIR)/final.stamp: FORCE $(BUILD_DIR)/7_route.odb flow/8_final.tcl flow/8_extract.tcl flow/8_swaps.tcl flow/8_shift_swaps.tcl flow/backend.tcl constraints/func.sdc constraints/shift.sdc
	$(call stamp,libraries|synthesis|power grid|placement|final,FINAL_ECO=$(FINAL_ECO))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.stamp
	$(call run_stage,5_cts)
	grep -E "^cts( ss| ff|: tap|: mclk|: scan_clk|: hclk delay of [0-9]+ stages, [-0-9.]+ ps short of the mclk depth$$)" $(LOG_DIR)/5_cts.log
	$(call run_stage,5_shift)
	grep -E "^shift" $(LOG_DIR)/5_shift.log

# a resizer abort on its journal (flow/6_groute.tcl) runs the stage once more without the pass limit;
# the aborted run's log is kept beside the stage's
$(BUILD_DIR)/6_groute.odb: $(BUILD_DIR)/6_groute.stamp
	mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/6_groute.tcl > $(LOG_DIR)/6_groute.log 2>&1 || { \
		grep -q 'std::stack<odb::dbJournal\*>::top()' $(LOG_DIR)/6_groute.log || { tail -n 30 $(LOG_DIR)/6_groute.log; exit 1; }; \
		mv $(LOG_DIR)/6_groute.log $(LOG_DIR)/6_groute_abort.log; \
		echo "groute: the resizer aborted on its journal ($(LOG_DIR)/6_groute_abort.log); the stage runs again without the pass limit"; \
		GROUTE_PASS_LIMIT=off $(OPENROAD) flow/6_groute.tcl > $(LOG_DIR)/6_groute.log 2>&1 || { tail -n 30 $(LOG_DIR)/6_groute.log; exit 1; }; }
	grep -E "^global route|^groute|overflow" $(LOG_DIR)/6_groute.log | tail -n 14
	$(call run_stage,6_shift)
	grep -E "^shift" $(LOG_DIR)/6_shift.log

# detailed routing peaked at 46.0 GB on 12 threads in run 26 and at 45.2 GB on 5 threads in an ECO
# trial, so the thread count does not bound it; on a machine with less memory and swap than that the
# target adds a swap file of the shortfall (as root, with fallocate, mkswap and swapon), and where it
# cannot it stops at once rather than hours later
ROUTE_MEMORY_GB ?= 50
ROUTE_SWAP_FILE ?= /var/cache/kaituna_route.swap
memory_and_swap_gb = awk '/^(MemTotal|SwapTotal):/ {sum += $$2} END {print int(sum / 1048576)}' /proc/meminfo
$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_route.stamp
	@available=$$($(memory_and_swap_gb)); \
	if [ $$available -lt $(ROUTE_MEMORY_GB) ]; then \
		size=$$(( $(ROUTE_MEMORY_GB) - available + 2 )); \
		echo "route: $$available GB of memory and swap, detailed routing needs $(ROUTE_MEMORY_GB) GB: adding a $$size GB swap file $(ROUTE_SWAP_FILE)"; \
		{ [ ! -e $(ROUTE_SWAP_FILE) ] && fallocate -l $${size}G $(ROUTE_SWAP_FILE) && chmod 600 $(ROUTE_SWAP_FILE) && \
			mkswap $(ROUTE_SWAP_FILE) > /dev/null && swapon $(ROUTE_SWAP_FILE); } || \
			{ echo "route: the swap file could not be added; add $$size GB of swap by hand"; exit 1; }; \
		available=$$($(memory_and_swap_gb)); \
		[ $$available -ge $(ROUTE_MEMORY_GB) ] || { echo "route: still $$available GB of memory and swap"; exit 1; }; \
	fi
	$(call run_stage,7_route)
	grep "^route:" $(LOG_DIR)/7_route.log

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef &: $(BUILD_DIR)/final.stamp
	$(call run_stage,8_final)
	grep -E "^(route|eco|final) " $(LOG_DIR)/8_final.log

# GDS
# the fakeram and fakeregfile macros have no layout in the kit, so they stay empty cells, and the
# LEF paths in the layer file count from the folder of the DEF
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD_DIR)/klayout.lyt --reference-dir $(BUILD_DIR) --lef-files $(KLAYOUT_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(CELL_GDS)" \
		-rd seal_file="" -rd layer_map="" -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd out_file=$(@:.gds=.tmp.gds) \
		-r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/8_gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/8_gds.log; exit 1; }
	mv $(@:.gds=.tmp.gds) $@

# hand-off views
# one session for each corner and mode, and each view is then read back in a fresh session
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CHECK_DIR = $(BUILD_DIR)/view_checks
VIEW_CHECK_OPENROAD = timeout 1800 openroad -exit -no_init -threads 1
VIEW_CHECKS := lef liberty_ss liberty_tt liberty_ff netlist spef sdc_func sdc_shift

define write_view
	$(1) $(OPENROAD) flow/9_views.tcl > $(LOG_DIR)/9_views_$(2).log 2>&1 || { tail -n 20 $(LOG_DIR)/9_views_$(2).log; exit 1; }
endef

views: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(BUILD_DIR)/final.gds flow/9_views.tcl
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(call write_view,VIEW_KIND=model VIEW_CORNER=ss,model_ss)
	$(call write_view,VIEW_KIND=model VIEW_CORNER=tt,model_tt)
	$(call write_view,VIEW_KIND=model VIEW_CORNER=ff,model_ff)
	$(call write_view,VIEW_KIND=constraints VIEW_MODE=func,func)
	$(call write_view,VIEW_KIND=constraints VIEW_MODE=shift,shift)
	cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	ls $(VIEWS_DIR)
	$(MAKE) --no-print-directory views-check

# every check runs even after one has failed, and a check that prints no verdict fails
views-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; \
	for check in $(VIEW_CHECKS); do \
		VIEW_DIR=$(VIEWS_DIR) VIEW_CHECK=$$check $(VIEW_CHECK_OPENROAD) scripts/view_check.tcl > $(VIEW_CHECK_DIR)/$$check.log 2>&1 || status=1; \
		grep -E "^(PASS|FAIL) " $(VIEW_CHECK_DIR)/$$check.log || { echo "FAIL $$check: no verdict, $$(tail -n 1 $(VIEW_CHECK_DIR)/$$check.log)"; status=1; }; \
	done; \
	test $$status -eq 0

# bad views
# each case must fail for its own reason, so that a check that cannot run is not taken for a catch,
# and the SPEF and SDC cases are read on the netlist of the views
VIEW_BAD_DIR = $(BUILD_DIR)/view_checks/bad

define view_bad_case
	if VIEW_DIR=$(VIEWS_DIR) VIEW_CHECK=$(1) $(2) $(VIEW_CHECK_OPENROAD) scripts/view_check.tcl > $(VIEW_BAD_DIR)/$(3).log 2>&1; then \
		echo "check-bad-views: $(3) passes"; exit 1; fi
	grep "^FAIL $(1) $(4)" $(VIEW_BAD_DIR)/$(3).log || { tail -n 5 $(VIEW_BAD_DIR)/$(3).log; echo "check-bad-views: $(3) failed for another reason"; exit 1; }
endef

check-bad-views:
	rm -rf $(VIEW_BAD_DIR)
	mkdir -p $(VIEW_BAD_DIR)
	$(call view_bad_case,lef,VIEW_LEF=tests/cases/views_rectangle.lef,rectangle,notch)
	$(call view_bad_case,liberty_ff,VIEW_LIBERTY=tests/cases/views_wrong_corner.lib,wrong_corner,corner)
	$(call view_bad_case,netlist,VIEW_NETLIST=tests/cases/views_unknown_cell.v,unknown_cell,link)
	$(call view_bad_case,spef,VIEW_SPEF=tests/cases/views_unknown_net.spef,unknown_net,read)
	$(call view_bad_case,sdc_func,VIEW_SDC=tests/cases/views_missing_port.sdc,missing_port,read)
	$(call view_bad_case,sdc_func,VIEW_SDC=tests/cases/views_sourced.sdc,sourced,plain)
	$(call view_bad_case,sdc_func,VIEW_SDC=tests/cases/views_module_cell.sdc,module_cell,objects)

# clock targets and the skew schedule, one corner a session
clock-report: $(BUILD_DIR)/final.spef scripts/clock_report.tcl
	rm -f $(BUILD_DIR)/reports/clock_ss.tsv $(BUILD_DIR)/reports/clock_ff.tsv
	CLOCK_CORNER=ss $(OPENROAD) scripts/clock_report.tcl > $(LOG_DIR)/clock_report_ss.log 2>&1; ss=$$?; \
	CLOCK_CORNER=ff $(OPENROAD) scripts/clock_report.tcl > $(LOG_DIR)/clock_report_ff.log 2>&1; ff=$$?; \
	grep -hE "^(PASS|FAIL|clock_report)" $(LOG_DIR)/clock_report_ss.log $(LOG_DIR)/clock_report_ff.log | grep -v "^PASS .* offset"; \
	test $$ss -eq 0 && test $$ff -eq 0

# a skew limit of 1 ps must fail
clock-report-bad: $(BUILD_DIR)/final.spef scripts/clock_report.tcl
	mkdir -p $(BUILD_DIR)/bad_clock
	if CLOCK_CORNER=ss CLOCK_MAX_SKEW_PS=1 CLOCK_REPORT_DIR=$(BUILD_DIR)/bad_clock CLOCK_SCHEDULE=$(BUILD_DIR)/bad_clock/schedule.csv \
		$(OPENROAD) scripts/clock_report.tcl > $(BUILD_DIR)/bad_clock/report.log 2>&1; then \
		echo "clock-report-bad: a 1 ps skew limit passes"; exit 1; fi
	grep "^FAIL ss skew" $(BUILD_DIR)/bad_clock/report.log

cts: $(BUILD_DIR)/5_cts.odb
groute: $(BUILD_DIR)/6_groute.odb
route: $(BUILD_DIR)/7_route.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
backend: gds views clock-report

# picture of the routed layout for the run records
route-image: $(BUILD_DIR)/final.gds scripts/route_image.py
	klayout -b -r scripts/route_image.py -rd gds_file=$< -rd image_file=runs/$(DESIGN)_route.png
