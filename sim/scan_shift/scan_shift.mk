# scan shift simulation of a stitched netlist, every chain through its ports
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_WORK ?= $(BUILD)/scan_shift

.PHONY: scan-shift
scan-shift:
	test -f $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	test -f $(SCAN_CHAINS) || { echo "scan-shift: no chain file $(SCAN_CHAINS)"; exit 1; }
	mkdir -p $(SCAN_WORK)
	sim/scan_shift/cell_models.sh $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SCAN_WORK)/cells.v
	iverilog -g2012 -o $(SCAN_WORK)/tb.vvp -s scan_shift_tb sim/scan_shift/scan_shift_tb.sv \
	  $(SCAN_NETLIST) tb/models/*.v $(SCAN_WORK)/cells.v > $(SCAN_WORK)/compile.log 2>&1 \
	  || { grep -v "sorry: ifnone" $(SCAN_WORK)/compile.log | head -n 20; exit 1; }
	timeout 900 vvp -n $(SCAN_WORK)/tb.vvp +chains=$(SCAN_CHAINS) | tee $(SCAN_WORK)/run.log
	grep -qx "SCAN-SHIFT PASS" $(SCAN_WORK)/run.log
