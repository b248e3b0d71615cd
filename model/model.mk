# Protocol model check, from the repository root: make model
MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_RUN := bash $(MODEL_DIR)/run_model.sh

# Each counterexample: name, model, the switch that restores the rule as
# first written, and an extended regular expression for the failures it may
# give, with @ for a space and + for |. The verifier's threads race, so the
# first failure found can be any one of them.
MODEL_COUNTEREXAMPLES := \
  mc_stale_control_in_down:ccm_messages:CONTROL_ONLY_IN_ACTIVE:for@a@tag+credits@agree \
  mc_bring_up_on_stale_flits:ccm_messages:DOWN_WAITS_ROUND_TRIP:for@a@tag+credits@agree \
  mc_allocator_half_empty:ccm_alloc_pipeline:ALLOCATE_FROM_EITHER_HALF:no@free@entry \
  mc_pair_shares_last_slack:ccm_alloc_pipeline:PAIR_DECIDED_IN_SERIES:no@free@entry+reservation@invariant \
  mc_grant_meets_answer:ccm_alloc_pipeline:GRANT_IN_FREE_ANSWER_SLOT:two@answers \
  mc_resend_at_link_down:ccm_alloc_pipeline:DROP_FLUSHED_RESEND:resend@without

.PHONY: model model-fault model-counterexamples
model: model-fault
	$(MODEL_RUN) $(MODEL_DIR)/ccm_messages.m $(MODEL_BUILD)
	$(MODEL_RUN) $(MODEL_DIR)/ccm_messages.m $(MODEL_BUILD) ccm_messages_tracker ENTRIES=3 LINK_DEPTH=1 CHECK_LIVENESS=false
	$(MODEL_RUN) $(MODEL_DIR)/ccm_alloc_pipeline.m $(MODEL_BUILD)

# The run script must report a failing invariant as a failure.
model-fault:
	@if $(MODEL_RUN) tests/cases/model_invariant_fails.m $(MODEL_BUILD)/fault > /dev/null; then \
	  echo "FAIL model-fault: a failing model was reported as passing"; exit 1; \
	else \
	  echo "PASS model-fault: failing model rejected"; \
	fi

# Every rule as first written must still give its counterexample.
model-counterexamples:
	@set -e; for item in $(MODEL_COUNTEREXAMPLES); do \
	  name=$${item%%:*}; rest=$${item#*:}; \
	  model=$${rest%%:*}; rest=$${rest#*:}; \
	  switch=$${rest%%:*}; text=$$(echo "$${rest#*:}" | tr @+ ' |'); \
	  if $(MODEL_RUN) $(MODEL_DIR)/$$model.m $(MODEL_BUILD)/counterexamples $$name $$switch=false > /dev/null; then \
	    echo "FAIL $$name: no counterexample"; exit 1; \
	  fi; \
	  if ! grep -q -a -E "$$text" $(MODEL_BUILD)/counterexamples/$$name.log; then \
	    echo "FAIL $$name: failed for another reason, see $(MODEL_BUILD)/counterexamples/$$name.log"; exit 1; \
	  fi; \
	  echo "PASS $$name: counterexample found"; \
	done
