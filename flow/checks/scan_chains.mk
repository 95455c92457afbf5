# SCAN CHAIN DEFINITIONS
CHAINS_TILE_NETLIST ?= build/rs_tile/final.v
CHAINS_CLUSTER_NETLIST ?= build/rs_cluster/final.v
CHAINS_BUILD ?= build/scan_chains
SCAN_CHAINS := python3 scripts/scan_chains.py
CHAINS_BAD := tests/cases/scan_chains_bad
CHAINS_FILES := rs_cluster_chains.txt rs_cluster.scandef rs_tile_chains.txt rs_tile.scandef report.txt

.PHONY: scan-chains scan-chains-bad

scan-chains:
	rm -rf $(CHAINS_BUILD)/final
	$(SCAN_CHAINS) --cluster-netlist $(CHAINS_CLUSTER_NETLIST) --tile-netlist $(CHAINS_TILE_NETLIST) \
	  --output $(CHAINS_BUILD)/final
	@for file in $(CHAINS_FILES); do \
	  if [ ! -s $(CHAINS_BUILD)/final/$$file ]; then echo "scan-chains: $$file was not written"; exit 1; fi; \
	done

# BAD INPUTS
# The good case is made of the same cells and must pass, so that a bad case cannot fail only
# because the small netlists are not understood. Each bad case must fail with its own message.
CHAINS_BAD_RUN = $(CHAINS_BUILD)/bad
chains_case = $(SCAN_CHAINS) --chains 8 --cluster-netlist $(CHAINS_BAD)/$(1).v --tile-netlist $(CHAINS_BAD)/tile.v \
  --output $(CHAINS_BAD_RUN)/$(1) > $(CHAINS_BAD_RUN)/$(1).log 2>&1
chains_good = $(chains_case) || { echo "$(1): failed, see $(CHAINS_BAD_RUN)/$(1)/report.txt"; exit 1; }; \
  echo "$(1): passed as expected"
chains_bad = $(chains_case); status=$$?; \
  if [ $$status -eq 0 ]; then echo "$(1): passed, a failure was expected"; exit 1; fi; \
  if ! grep -q -- '$(2)' $(CHAINS_BAD_RUN)/$(1)/report.txt; then echo "$(1): failed without '$(2)'"; exit 1; fi; \
  echo "$(1): failed as expected ($(2))"

scan-chains-bad:
	rm -rf $(CHAINS_BAD_RUN)
	mkdir -p $(CHAINS_BAD_RUN)
	@$(call chains_good,cluster_good)
	@$(call chains_bad,cluster_broken_chain,FAIL chain 5 is broken: 0 flops back from u_tile_1/scan_in\[1\] it reaches AND2x2 hold_head_5)
	@$(call chains_bad,cluster_unbalanced,FAIL chain lengths 5 to 6 differ by 20.0%)
	@$(call chains_bad,cluster_phase_share,FAIL phase 0 clocks 45.0% of the scan flops)
	@$(call chains_bad,cluster_sync_end,ends on the synchronizer first stage u_head.u_request_sync.meta)
	@$(call chains_bad,absent,FAIL cannot run: netlist $(CHAINS_BAD)/absent.v is missing)
