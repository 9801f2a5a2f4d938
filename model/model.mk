# ==============================================================================
# model.mk: protocol model runs
# ==============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 8
MODEL_LIMIT   := 300

# run name, model, deadlock mode, edit applied to the model's constants
MODEL_RUNS := messages        messages stuck      none \
              messages_breach messages stuck      breach \
              pipeline        pipeline stuttering none \
              pipeline_ids    pipeline stuttering ids

MODEL_EDIT_ids    := -e 's/^\(  TXNS *\): 2;/\1: 4;/'
# one breach of the rate rule, with two requests to stay within the time limit
MODEL_EDIT_breach := -e 's/^\(  REQUESTS *\): 3;/\1: 2;/' -e 's/^\(  BREACHES *\): 0;/\1: 1;/'
MODEL_EDIT_noflag := $(MODEL_EDIT_breach) -e 's/^\(  FIX_RATE_FLAG *\): true;/\1: false;/'

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@set -- $(MODEL_RUNS); failed=""; \
	while [ $$# -gt 0 ]; do \
	  run=$$1; source=$$2; deadlock=$$3; edit=$$4; shift 4; \
	  case $$edit in \
	    none) sed_args="-e ''";; \
	    ids)  sed_args="$(MODEL_EDIT_ids)";; \
	    breach) sed_args="$(MODEL_EDIT_breach)";; \
	  esac; \
	  eval "sed $$sed_args $(MODEL_DIR)/$$source.m" > $(MODEL_BUILD)/$$run.m || exit 1; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
	    --output $(MODEL_BUILD)/$$run.c $(MODEL_BUILD)/$$run.m || exit 1; \
	  cc -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$$run $(MODEL_BUILD)/$$run.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$run.log | tail -1); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$run.log; then \
	    echo "model $$run: pass, $$states, $$seconds s"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "model $$run: FAIL, over $(MODEL_LIMIT) s"; failed="$$failed $$run"; \
	  else \
	    reason=$$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$$run.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	    echo "model $$run: FAIL, $${reason:-exit status $$status}, $$seconds s"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model runs failed:$$failed"; exit 1; fi

# Without STATUS[1] a breach must leave lclk on the other rate unseen.
.PHONY: test-model
test-model:
	@mkdir -p $(MODEL_BUILD)
	sed $(MODEL_EDIT_noflag) $(MODEL_DIR)/messages.m > $(MODEL_BUILD)/messages_noflag.m
	grep -q 'FIX_RATE_FLAG *: false' $(MODEL_BUILD)/messages_noflag.m
	grep -q 'BREACHES *: 1' $(MODEL_BUILD)/messages_noflag.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/messages_noflag.c $(MODEL_BUILD)/messages_noflag.m
	cc -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/messages_noflag $(MODEL_BUILD)/messages_noflag.c -lpthread
	! timeout $(MODEL_LIMIT) $(MODEL_BUILD)/messages_noflag > $(MODEL_BUILD)/messages_noflag.log 2>&1
	grep -q 'invariant "lclk runs on the rate of lnk_rate_half unless STATUS.1. is set" failed' $(MODEL_BUILD)/messages_noflag.log
	@echo "model: a breach without the flag failed the rate invariant as it must"
