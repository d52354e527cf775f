OWN_CHECKS += one_lane_order

ONE_LANE_OUT := $(BUILD)/one_lane
ONE_LANE_CASE := tests/cases/one_lane_order_swap

.PHONY: check-one_lane_order check-one_lane_order-bad

# The top's RTL and bench are those that are signed off (TOP_RTL and TOP_TB in the Makefile).
ONE_LANE_SOURCES := --rtl $(TOP_RTL) --tb $(TOP_TB)

check-one_lane_order: $(TOP_SOURCES)
	python3 checks/one_lane_order.py $(ONE_LANE_SOURCES) --out $(ONE_LANE_OUT)/design

# the lane swap must fail with exactly the line that its case expects
check-one_lane_order-bad: $(TOP_SOURCES)
	@mkdir -p $(ONE_LANE_OUT)
	@if python3 checks/one_lane_order.py $(ONE_LANE_SOURCES) --out $(ONE_LANE_OUT)/bad --patch $(ONE_LANE_CASE).patch \
	    > $(ONE_LANE_OUT)/bad.log 2>&1; then \
	  echo "FAIL one_lane_order passed on $(ONE_LANE_CASE).patch"; exit 1; fi
	@cat $(ONE_LANE_OUT)/bad.log
	@grep -qxF -f $(ONE_LANE_CASE).expect $(ONE_LANE_OUT)/bad.log || \
	  { echo "FAIL one_lane_order failed on $(ONE_LANE_CASE).patch without the line that $(ONE_LANE_CASE).expect gives"; exit 1; }
