# SLVT share of the standard cells, each level
OWN_CHECKS += slvt_share
SLVT_SHARE_LIMIT := 25
SLVT_SHARE_OUT := $(BUILD)/layout_checks/slvt_share
slvt_share_run = $(call flow_env,$(1)) LEVEL=$(1) DEF=$(2) LIMIT=$(SLVT_SHARE_LIMIT) $(OPENROAD) checks/slvt_share.tcl

.PHONY: check-slvt_share check-slvt_share-bad

check-slvt_share:
	@mkdir -p $(SLVT_SHARE_OUT)
	@status=0; $(foreach level,$(LEVELS), \
	  $(call slvt_share_run,$(level),$(call layout,$(level))/final.def) > $(SLVT_SHARE_OUT)/$(level).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|Error|$(level):)' $(SLVT_SHARE_OUT)/$(level).log || { echo "FAIL SLVT share of $(level) unread"; status=1; };) \
	exit $$status

# every RVT cell of the routed partition turned into its SLVT twin
check-slvt_share-bad:
	@mkdir -p $(SLVT_SHARE_OUT)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(call layout,$(PARTITION))/final.def > $(SLVT_SHARE_OUT)/swapped.def
	! $(call slvt_share_run,$(PARTITION),$(SLVT_SHARE_OUT)/swapped.def) > $(SLVT_SHARE_OUT)/swapped.log 2>&1
	grep -E '^(FAIL|Error)' $(SLVT_SHARE_OUT)/swapped.log
	grep -qF "$$(cat tests/cases/slvt_share_swapped.expect)" $(SLVT_SHARE_OUT)/swapped.log
	rm $(SLVT_SHARE_OUT)/swapped.def
