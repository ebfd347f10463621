# SCAN SHIFT AND CAPTURE SIMULATION

SCAN_WORK := build/scan_dev
SCAN_CELLS := $(SCAN_WORK)/cells.v
SCAN_RUN := python3 tests/scan/run.py --cells $(SCAN_CELLS)
SCAN_FAULTS := $(SCAN_WORK)/faults
SCAN_LATE := $(SCAN_FAULTS)/late

.PHONY: scan-tile scan-top test-scan

$(SCAN_CELLS): tests/scan/cells.tcl
	@mkdir -p $(@D)
	SCAN_CELLS=$@ yosys -q -l $(SCAN_WORK)/cells.log -c tests/scan/cells.tcl > /dev/null

# Icarus keeps X and Z, so the tile runs four-state. The block runs in Verilator, which starts
# it from random values instead. Its shift alone took 75 minutes in Icarus and 11 in Verilator,
# and shift and capture take 24 in Verilator.
SCAN_TOP_SIMULATOR ?= verilator

scan-tile: $(SCAN_CELLS)
	$(SCAN_RUN) tile --work $(SCAN_WORK)/tile --simulator icarus --timeout 1800

scan-top: $(SCAN_CELLS)
	$(SCAN_RUN) top --work $(SCAN_WORK)/top --simulator $(SCAN_TOP_SIMULATOR) --timeout 5400

# Passes only when the simulation rejects a tile netlist with three planted faults, each in
# its own segment and for its own reason, rejects a tile whose scan_en is registered because
# every segment shifts at the capture edge, and the chain trace rejects a top whose tiles 3
# and 4 trade places.
test-scan: $(SCAN_CELLS)
	python3 tests/cases/scan_faults.py plant --cells $(SCAN_CELLS) $(SCAN_FAULTS)/yvetot_tile_faults.v
	@if $(SCAN_RUN) tile --work $(SCAN_FAULTS) --tile-netlist $(SCAN_FAULTS)/yvetot_tile_faults.v \
	        --simulator icarus --timeout 1800 > $(SCAN_FAULTS)/run.log 2>&1; then \
	    echo "the scan simulation accepted $(SCAN_FAULTS)/yvetot_tile_faults.v"; exit 1; \
	fi
	python3 tests/cases/scan_faults.py judge $(SCAN_FAULTS)/report.txt
	python3 tests/cases/scan_faults.py plant-late --cells $(SCAN_CELLS) $(SCAN_LATE)/yvetot_tile_late_scan_en.v
	@if $(SCAN_RUN) tile --work $(SCAN_LATE) --tile-netlist $(SCAN_LATE)/yvetot_tile_late_scan_en.v \
	        --simulator icarus --timeout 1800 > $(SCAN_LATE)/run.log 2>&1; then \
	    echo "the scan simulation accepted $(SCAN_LATE)/yvetot_tile_late_scan_en.v"; exit 1; \
	fi
	python3 tests/cases/scan_faults.py judge-late $(SCAN_LATE)/report.txt
	python3 tests/cases/scan_faults.py order --work $(SCAN_FAULTS) --cells $(SCAN_CELLS)
