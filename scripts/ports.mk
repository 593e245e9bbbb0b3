# Load, slew and buffer reach at the top's south pins, and its fault run

PORTS_OUT       ?= $(OWN)/ports
PORTS_FAULT     ?= $(OWN)/fault/ports
PORTS_REACH_MAX := 25
PORTS_DB        ?= build/rop_cluster/6_final.odb
PORTS_SPEF      ?= build/rop_cluster/6_final_slow.spef

.PHONY: own-ports own-fault-ports

own-ports:
	@mkdir -p $(PORTS_OUT)
	LEVEL=rop_cluster CORNER=slow DB=$(PORTS_DB) SPEF=$(PORTS_SPEF) REACH_MAX=$(PORTS_REACH_MAX) \
	  OUT=$(PORTS_OUT)/south_pins.txt timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/port_report.tcl > $(PORTS_OUT)/ports.log 2>&1 || \
	  { grep -E '^(FAIL|Error)' $(PORTS_OUT)/ports.log; exit 1; }
	@grep -E '^(port_report|PASS)' $(PORTS_OUT)/ports.log

# one south input buffer moved 100 um up the channel must fail
own-fault-ports:
	@mkdir -p $(PORTS_FAULT)
	DB=$(PORTS_DB) DAMAGED=$(PORTS_FAULT)/damaged.odb \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) tests/cases/faults/ports_damage.tcl > $(PORTS_FAULT)/damage.log 2>&1
	! $(MAKE) --no-print-directory PORTS_OUT=$(PORTS_FAULT) PORTS_DB=$(PORTS_FAULT)/damaged.odb own-ports > $(PORTS_FAULT)/ports.log 2>&1
	grep -q '^FAIL port_reach: 1 inputs' $(PORTS_FAULT)/ports.log
	@echo "own-fault-ports: the port check failed on a moved input buffer as expected"
