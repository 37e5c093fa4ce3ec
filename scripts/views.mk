# Hand-off views of a final database (views, into build/views/VARIANT), their copy into
# handoff/RELEASE (views-handoff), and their own check against the block's timing
# (views-check, and views-check-bad, which passes only if that check fails on a wrong
# model). FLOW_VARIANT=skip gives release 1.1. The views extract the database themselves,
# so they can be built before sign-off.

VIEWS_VARIANT ?= $(FLOW_VARIANT)
VIEWS_RELEASE_base := 1.0
VIEWS_RELEASE_skip := 1.1
VIEWS_RELEASE_speed1200 := 1.2
VIEWS_RELEASE ?= $(VIEWS_RELEASE_$(VIEWS_VARIANT))
VIEWS_DB ?= build/flow/results/asap7/dardanelle_gbt/$(VIEWS_VARIANT)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_DB))6_final.gds
VIEWS_OUT ?= build/views/$(VIEWS_VARIANT)
VIEWS_HANDOFF ?= handoff/$(VIEWS_RELEASE)

# ports compared by views-check, and the arc moved for views-check-bad
VIEWS_CHECK_INPUTS ?= rec_tdata[3] rec_tdata[70] hin_tvalid ring_in_data[0]
VIEWS_CHECK_OUTPUTS ?= hout_tvalid rec_tready ring_out_valid
VIEWS_CHECK_SHIFT_INPUTS ?= scan_in[0] scan_in[8]
VIEWS_CHECK_SHIFT_OUTPUTS ?= scan_out[0] scan_out[8]
VIEWS_BAD_PIN ?= hout_tvalid

VIEWS_RUN = VIEWS_VARIANT='$(VIEWS_VARIANT)' VIEWS_RELEASE='$(VIEWS_RELEASE)' VIEWS_DB='$(VIEWS_DB)' \
  VIEWS_GDS='$(VIEWS_GDS)' VIEWS_OUT='$(VIEWS_OUT)' VIEWS_HANDOFF='$(VIEWS_HANDOFF)' \
  VIEWS_CHECK_INPUTS='$(VIEWS_CHECK_INPUTS)' VIEWS_CHECK_OUTPUTS='$(VIEWS_CHECK_OUTPUTS)' \
  VIEWS_CHECK_SHIFT_INPUTS='$(VIEWS_CHECK_SHIFT_INPUTS)' VIEWS_CHECK_SHIFT_OUTPUTS='$(VIEWS_CHECK_SHIFT_OUTPUTS)' \
  VIEWS_BAD_PIN='$(VIEWS_BAD_PIN)' scripts/views/run.sh

.PHONY: views views-handoff views-check views-check-bad

views:
	@$(VIEWS_RUN) views

views-handoff:
	@$(VIEWS_RUN) handoff

views-check:
	@$(VIEWS_RUN) check

views-check-bad:
	@$(VIEWS_RUN) check-bad
