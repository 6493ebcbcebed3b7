# wezen_ll: RTL to placement, checks and models
SHELL := /bin/bash
SIGNOFF_CONFIG = signoff/wezen_ll.toml
SIGNOFF_JOBS ?= 8

.PHONY: all test function four-state four-state-bad docs

all: place

include flow/flow.mk
-include flow/backend_flow.mk
-include flow/eco.mk
-include flow/leakage.mk
-include flow/functional_eco.mk
-include flow/handoff.mk
-include flow/records.mk
-include scripts/checks.mk
-include scripts/recovery.mk
-include model/model.mk

# The test command of the README and of CI. Its three groups run side by side: the sign-off
# command's function checks on 8 jobs, the flow to placement with its checks on 4 threads, and the
# simulations on their own.
test:
	$(MAKE) --no-print-directory -j 3 --output-sync=target test-function test-flow test-sims

.PHONY: test-function test-flow test-sims
test-function: function
test-flow: flow-ci
test-sims:
	$(MAKE) --no-print-directory -j 1 four-state four-state-bad cases-check probes probes-bad lane-fifo lane-fifo-bad lane-fifo-sync-bad lane-aligner lane-aligner-bad config-decoder config-decoder-bad destriper destriper-bad

# bench, design rules, coverage and mutants of the sign-off command, on the RTL alone
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# no control output unknown after reset, in a four-state simulation
four-state:
	tools/four_state.sh

# the same check must fail on a register that loses its reset
four-state-bad:
	rm -rf build/four_state_bad && mkdir -p build/four_state_bad && cp -r rtl build/four_state_bad/rtl
	patch -s -p1 -d build/four_state_bad < tests/cases/four_state_bad.patch
	! tools/four_state.sh build/four_state_bad/rtl

docs:
	mkdir -p build
	python3 -m docutils --halt=warning doc/spec.rst build/spec.html
	python3 -m docutils --halt=warning doc/interface.rst build/interface.html
	python3 -m docutils --halt=warning doc/design_review.rst build/design_review.html
