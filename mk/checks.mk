CHECK_DESIGN_DIR ?= $(or $(BUILD_DIR),build/kaituna_tce)
CHECK_DIR ?= build/own_checks
CHECK_DB ?= $(CHECK_DESIGN_DIR)/final.odb
CHECK_SPEF ?= $(CHECK_DESIGN_DIR)/final.spef
UTILIZATION_DB ?= $(CHECK_DESIGN_DIR)/2_floorplan.odb
SCAN_NETLIST ?= $(CHECK_DIR)/scan/netlist.v
SLVT_MAX ?= 0.35
BAD_SLVT_MAX ?= 0.01
CHECK_TIMEOUT ?= 1800
CHECK_OPENROAD = timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads 1

.PHONY: check-scan check-reset-x check-cells check-utilization check-bad-inputs check-bad-scan check-bad-reset check-bad-cells \
	check-bad-utilization check-bad-hold

# netlist for the shift simulation
$(CHECK_DIR)/scan/netlist.v: $(CHECK_DB)
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -n 20 $(@D)/write_netlist.log; rm -f $@; exit 1; }

check-scan: $(SCAN_NETLIST)
	python3 scripts/scan_shift_check $< --work $(CHECK_DIR)/scan

check-reset-x:
	python3 scripts/reset_xcheck design.json --work $(CHECK_DIR)/reset

check-cells:
	CELL_MIX_DB=$(CHECK_DB) SLVT_MAX=$(SLVT_MAX) $(CHECK_OPENROAD) scripts/cell_mix.tcl

check-utilization:
	UTILIZATION_DB=$(UTILIZATION_DB) $(CHECK_OPENROAD) scripts/utilization.tcl

# bad inputs
# each case must fail, and for its own reason, so that a check that cannot run is not taken for a catch
check-bad-inputs: check-bad-scan check-bad-reset check-bad-cells check-bad-utilization check-bad-hold

check-bad-scan:
	rm -rf $(CHECK_DIR)/bad_scan
	mkdir -p $(CHECK_DIR)/bad_scan
	python3 scripts/scan_shift_check tests/cases/scan_small.v --work $(CHECK_DIR)/bad_scan/good > $(CHECK_DIR)/bad_scan/good.log 2>&1 || { cat $(CHECK_DIR)/bad_scan/good.log; echo "check-bad-scan: the intact netlist fails"; exit 1; }
	patch -s -o - tests/cases/scan_small.v tests/cases/scan_broken.patch > $(CHECK_DIR)/bad_scan/scan_broken.v
	if python3 scripts/scan_shift_check $(CHECK_DIR)/bad_scan/scan_broken.v --work $(CHECK_DIR)/bad_scan/broken > $(CHECK_DIR)/bad_scan/broken.log 2>&1; then echo "check-bad-scan: the broken chain passes"; exit 1; fi
	grep "chain 5 broken" $(CHECK_DIR)/bad_scan/broken.log || { tail -n 20 $(CHECK_DIR)/bad_scan/broken.log; echo "check-bad-scan: failed for another reason"; exit 1; }
	patch -s -o - tests/cases/scan_small.v tests/cases/scan_long.patch > $(CHECK_DIR)/bad_scan/scan_long.v
	if python3 scripts/scan_shift_check $(CHECK_DIR)/bad_scan/scan_long.v --work $(CHECK_DIR)/bad_scan/long > $(CHECK_DIR)/bad_scan/long.log 2>&1; then echo "check-bad-scan: the overlong chain passes"; exit 1; fi
	grep "chains unbalanced: longest 6 flops" $(CHECK_DIR)/bad_scan/long.log || { tail -n 20 $(CHECK_DIR)/bad_scan/long.log; echo "check-bad-scan: the overlong chain failed for another reason"; exit 1; }

# the AHB case keeps a case default that gives known values, so only the netlist run can see it
check-bad-reset:
	rm -rf $(CHECK_DIR)/bad_reset
	mkdir -p $(CHECK_DIR)/bad_reset/skid_valid $(CHECK_DIR)/bad_reset/ahb_transfer
	cp -r design.json rtl $(CHECK_DIR)/bad_reset/skid_valid/
	cd $(CHECK_DIR)/bad_reset/skid_valid && patch -s -p1 < $(CURDIR)/tests/cases/reset_skid_valid.patch
	if python3 scripts/reset_xcheck $(CHECK_DIR)/bad_reset/skid_valid/design.json --work $(CHECK_DIR)/bad_reset/skid_valid/work > $(CHECK_DIR)/bad_reset/skid_valid/check.log 2>&1; then echo "check-bad-reset: the skid buffer without a valid reset passes"; exit 1; fi
	grep "unknown after reset: rtl .* m_axi_arvalid" $(CHECK_DIR)/bad_reset/skid_valid/check.log || { tail -n 20 $(CHECK_DIR)/bad_reset/skid_valid/check.log; echo "check-bad-reset: the skid buffer case failed for another reason"; exit 1; }
	cp -r design.json rtl $(CHECK_DIR)/bad_reset/ahb_transfer/
	cd $(CHECK_DIR)/bad_reset/ahb_transfer && patch -s -p1 < $(CURDIR)/tests/cases/reset_ahb_transfer.patch
	if python3 scripts/reset_xcheck $(CHECK_DIR)/bad_reset/ahb_transfer/design.json --work $(CHECK_DIR)/bad_reset/ahb_transfer/work > $(CHECK_DIR)/bad_reset/ahb_transfer/check.log 2>&1; then echo "check-bad-reset: the AHB transfer state without a reset passes"; exit 1; fi
	grep "not high in reset: netlist .* hreadyout" $(CHECK_DIR)/bad_reset/ahb_transfer/check.log || { tail -n 20 $(CHECK_DIR)/bad_reset/ahb_transfer/check.log; echo "check-bad-reset: the AHB transfer case failed for another reason"; exit 1; }

check-bad-cells:
	mkdir -p $(CHECK_DIR)/bad_cells
	if CELL_MIX_DB=$(CHECK_DB) SLVT_MAX=$(BAD_SLVT_MAX) $(CHECK_OPENROAD) scripts/cell_mix.tcl > $(CHECK_DIR)/bad_cells/check.log 2>&1; then echo "check-bad-cells: a $(BAD_SLVT_MAX) SLVT limit passes"; exit 1; fi
	grep "SLVT share over the limit" $(CHECK_DIR)/bad_cells/check.log || { tail -n 20 $(CHECK_DIR)/bad_cells/check.log; echo "check-bad-cells: failed for another reason"; exit 1; }

check-bad-utilization:
	mkdir -p $(CHECK_DIR)/bad_utilization
	if UTILIZATION_DB=$(UTILIZATION_DB) UTILIZATION_CASE=tests/cases/utilization_no_merge.tcl $(CHECK_OPENROAD) scripts/utilization.tcl > $(CHECK_DIR)/bad_utilization/check.log 2>&1; then echo "check-bad-utilization: the floorplan without merge buffers passes"; exit 1; fi
	grep "^utilization: .* outside the tolerance" $(CHECK_DIR)/bad_utilization/check.log || { tail -n 20 $(CHECK_DIR)/bad_utilization/check.log; echo "check-bad-utilization: failed for another reason"; exit 1; }

# the schedule goes to the case folder so that a bad run can never rewrite signoff/skew_schedule.csv
check-bad-hold:
	rm -rf $(CHECK_DIR)/bad_hold
	mkdir -p $(CHECK_DIR)/bad_hold
	if CLOCK_CORNER=ss CLOCK_DB=$(CHECK_DB) CLOCK_SPEF=$(CHECK_SPEF) CLOCK_MAX_HOLD_SHARE=0 CLOCK_REPORT_DIR=$(CHECK_DIR)/bad_hold \
		CLOCK_SCHEDULE=$(CHECK_DIR)/bad_hold/schedule.csv $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECK_DIR)/bad_hold/report.log 2>&1; then \
		echo "check-bad-hold: a hold share limit of 0 passes"; exit 1; fi
	grep "^FAIL hold buffers" $(CHECK_DIR)/bad_hold/report.log || { tail -n 20 $(CHECK_DIR)/bad_hold/report.log; echo "check-bad-hold: failed for another reason"; exit 1; }
