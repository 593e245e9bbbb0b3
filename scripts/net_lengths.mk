# Routed net lengths of a level by layer, its longest signal nets and a count
# by length, with its fault run

NET_LENGTHS_OUT     ?= $(OWN)/net_lengths
NET_LENGTHS_FAULT   ?= $(OWN_FAULT)/net_lengths
NET_LENGTHS_LEVEL   ?= rop_cluster
NET_LENGTHS_DB      ?= build/$(NET_LENGTHS_LEVEL)/6_final.odb
NET_LENGTHS_PLACED  ?= build/$(NET_LENGTHS_LEVEL)/4_place.odb
NET_LENGTHS_LONGEST := 20
NET_LENGTHS_BINS    := 50 100 200 400
NET_LENGTHS_OVER    := 200

.PHONY: own-net-lengths own-net-lengths-slice own-fault-net-lengths

# One session. It passes with exactly one PASS line and a clean exit, and the
# report names the database with its checksum.
own-net-lengths: FLOW_THREADS := 1
own-net-lengths:
	@mkdir -p $(NET_LENGTHS_OUT)
	@run=$(NET_LENGTHS_OUT)/$(NET_LENGTHS_LEVEL); \
	rm -f $$run.rpt $$run.tsv $$run.log; \
	sum=$$(sha256sum $(NET_LENGTHS_DB) 2>/dev/null | cut -c 1-16 || true); \
	status=0; \
	DB=$(NET_LENGTHS_DB) DB_SUM=$$sum LEVEL=$(NET_LENGTHS_LEVEL) OUT=$$run SLICE=rop_slice \
	  LONGEST=$(NET_LENGTHS_LONGEST) BINS="$(NET_LENGTHS_BINS)" OVER=$(NET_LENGTHS_OVER) \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/net_lengths.tcl > $$run.log 2>&1 || status=$$?; \
	line=$$(grep -E '^(PASS|FAIL) $(NET_LENGTHS_LEVEL) net lengths: ' $$run.log || true); \
	if [ $$(printf '%s\n' "$$line" | grep -c .) -ne 1 ]; then \
	  line="FAIL $(NET_LENGTHS_LEVEL) net lengths: no single verdict line (see $$run.log)"; \
	elif [ $$status -ne 0 ] && [ "$${line#PASS}" != "$$line" ]; then \
	  line="FAIL $(NET_LENGTHS_LEVEL) net lengths: the session ended with $$status after its verdict (see $$run.log)"; \
	fi; \
	echo "$$line"; \
	case "$$line" in PASS*) ;; *) exit 1 ;; esac; \
	cat $$run.rpt; \
	echo "own checks: net lengths in $$run.rpt, every net in $$run.tsv"

# the same report for the slice
own-net-lengths-slice:
	@$(MAKE) --no-print-directory own-net-lengths NET_LENGTHS_LEVEL=rop_slice

# The placed database, which has no routes, a missing database, and a net
# whose route has a gap (a virtual wire) must each fail.
own-fault-net-lengths:
	@mkdir -p $(NET_LENGTHS_FAULT)
	! $(MAKE) --no-print-directory NET_LENGTHS_OUT=$(NET_LENGTHS_FAULT)/placed NET_LENGTHS_DB=$(NET_LENGTHS_PLACED) \
	  own-net-lengths > $(NET_LENGTHS_FAULT)/placed.log 2>&1
	grep -qE '^FAIL $(NET_LENGTHS_LEVEL) net lengths: [0-9]+ of [0-9]+ nets with two or more pins have no wire' $(NET_LENGTHS_FAULT)/placed.log
	! $(MAKE) --no-print-directory NET_LENGTHS_OUT=$(NET_LENGTHS_FAULT)/missing NET_LENGTHS_DB=$(NET_LENGTHS_FAULT)/missing.odb \
	  own-net-lengths > $(NET_LENGTHS_FAULT)/missing.log 2>&1
	grep -qF 'FAIL $(NET_LENGTHS_LEVEL) net lengths: no readable database $(NET_LENGTHS_FAULT)/missing.odb' $(NET_LENGTHS_FAULT)/missing.log
	DB=$(NET_LENGTHS_DB) DAMAGED=$(NET_LENGTHS_FAULT)/damaged.odb \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) tests/cases/faults/net_lengths_damage.tcl > $(NET_LENGTHS_FAULT)/damage.log 2>&1
	! $(MAKE) --no-print-directory NET_LENGTHS_OUT=$(NET_LENGTHS_FAULT)/damaged NET_LENGTHS_DB=$(NET_LENGTHS_FAULT)/damaged.odb \
	  own-net-lengths > $(NET_LENGTHS_FAULT)/damaged.log 2>&1
	@net=$$(sed -n 's/^net_lengths_damage: \([^ ]*\) takes a virtual wire$$/\1/p' $(NET_LENGTHS_FAULT)/damage.log); \
	if [ -z "$$net" ]; then echo "own-fault-net-lengths: no damaged net in $(NET_LENGTHS_FAULT)/damage.log"; exit 1; fi; \
	grep -qF "FAIL $(NET_LENGTHS_LEVEL) net lengths: 1 wires could not be decoded, first $$net (a virtual wire" $(NET_LENGTHS_FAULT)/damaged.log || \
	  { echo "own-fault-net-lengths: no failure of $$net in $(NET_LENGTHS_FAULT)/damaged.log"; exit 1; }
	@echo "own-fault-net-lengths: the net-length report failed on a placed database, a missing one and a wire with a gap as expected"
