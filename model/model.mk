# ============================================================================
# model.mk : Murphi checks of the link protocol and replay pipeline
# ============================================================================

# MODEL_BUG=1 runs the broken variants (sequence space equal to the window,
# replay from ack_seq). MODEL_BUG=2 runs the receiver rule as the interface
# states it, with no ack for a duplicate. Both must end in a counterexample.
MODEL_BUG     ?= 0
MODEL_DIR     := build/model
MODEL_THREADS := 3
MODEL_LIMIT   := 300

MODEL_EDIT_link   :=
MODEL_EDIT_replay :=
ifeq ($(MODEL_BUG),1)
MODEL_EDIT_link   := -e 's/^  SEQ_SPACE     : 8;/  SEQ_SPACE     : 2;/'
MODEL_EDIT_replay := -e 's/^  REPLAY_BUG    : false;/  REPLAY_BUG    : true;/'
endif
ifeq ($(MODEL_BUG),2)
MODEL_EDIT_link   := -e 's/^  DUPLICATE_ACK : true;/  DUPLICATE_ACK : false;/'
MODEL_EDIT_replay := -e 's/^  DUPLICATE_ACK : true;/  DUPLICATE_ACK : false;/'
endif

.PHONY: model
model: model/link.m model/replay.m
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; failed=""; for name in link replay; do \
	  case $$name in \
	    link)   edit="$(MODEL_EDIT_link)" ;; \
	    replay) edit="$(MODEL_EDIT_replay)" ;; \
	  esac; \
	  eval "sed -e '' $$edit model/$$name.m" > $(MODEL_DIR)/$$name.m; \
	  if [ -n "$$edit" ] && cmp -s model/$$name.m $(MODEL_DIR)/$$name.m; then \
	    echo "model: variant edit did not apply to model/$$name.m"; exit 1; \
	  fi; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off \
	    --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m; \
	  gcc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  echo "model: checking $$name"; \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -v -e '^	 thread [0-9]*:' -e 'further liveness constraints' $(MODEL_DIR)/$$name.log \
	    > $(MODEL_DIR)/$$name.summary || true; \
	  grep -A2 -e 'Status:' -e 'State Space Explored:' $(MODEL_DIR)/$$name.summary | grep -v -e '^--' -e '^$$'; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name did not finish in $(MODEL_LIMIT) s"; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name failed, trace in $(MODEL_DIR)/$$name.summary"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model: FAIL$$failed"; exit 1; fi; \
	echo "model: PASS"
