# full rebuild and sign-off
# the partition's sign-off runs beside the top's flow, the light checks beside the top's sign-off;
# flat timing runs alone, since its sessions load all eight partitions
.PHONY: signoff signoff-part signoff-top signoff-top-alone project-checks light-checks

SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?= --record

LIGHT_CHECKS = scan-shift-part scan-shift-top scan-in-paths four-state slvt-share utilization \
  channel-widths latency

signoff:
	status=0; \
	$(MAKE) -k -j2 signoff-part top-final || status=1; \
	$(MAKE) -k -j2 signoff-top-alone $(LIGHT_CHECKS) || status=1; \
	$(MAKE) -k flat-timing top-ir || status=1; \
	exit $$status

signoff-part: $(PART)/6_final.gds views
	$(SIGNOFF) run signoff/mfsr_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-part top-final
	$(SIGNOFF) run signoff/mfsr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the top's run once the partition's has been made
signoff-top-alone: top-final
	$(SIGNOFF) run signoff/mfsr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

light-checks: $(LIGHT_CHECKS)

project-checks: light-checks flat-timing top-ir
