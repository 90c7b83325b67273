# ============================================================================
# model.mk : Murphi checks of the link protocol and replay pipeline
# ============================================================================

# MODEL_BUG=1 runs the broken variants (sequence space equal to the window,
# replay from ack_seq). MODEL_BUG=2 runs the receiver rule as the interface
# states it, with no ack for a duplicate. MODEL_BUG=3 runs the fence with any
# RESTART ending it, as before the reset count. Each must end in a
# counterexample. The fence run is link.m with its fence layer at the smallest
# link.
MODEL_BUG     ?= 0
MODEL_DIR     := build/model
MODEL_THREADS := 3
MODEL_LIMIT   := 300

MODEL_RUNS        := link replay fence
MODEL_EDIT_link   :=
MODEL_EDIT_replay :=
MODEL_EDIT_fence  := -e 's/^  SEQ_SPACE     : 8;/  SEQ_SPACE     : 2;/' \
                     -e 's/^  WINDOW        : 2;/  WINDOW        : 1;/' \
                     -e 's/^  FENCE_LAYER   : false;/  FENCE_LAYER   : true;/'
ifeq ($(MODEL_BUG),1)
MODEL_RUNS        := link replay
MODEL_EDIT_link   := -e 's/^  SEQ_SPACE     : 8;/  SEQ_SPACE     : 2;/'
MODEL_EDIT_replay := -e 's/^  REPLAY_BUG    : false;/  REPLAY_BUG    : true;/'
endif
ifeq ($(MODEL_BUG),2)
MODEL_RUNS        := link replay
MODEL_EDIT_link   := -e 's/^  DUPLICATE_ACK : true;/  DUPLICATE_ACK : false;/'
MODEL_EDIT_replay := -e 's/^  DUPLICATE_ACK : true;/  DUPLICATE_ACK : false;/'
endif
ifeq ($(MODEL_BUG),3)
MODEL_RUNS        := fence
MODEL_EDIT_fence  += -e 's/^  COUNT_CHECK   : true;/  COUNT_CHECK   : false;/'
endif

.PHONY: model
model: model/link.m model/replay.m
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@set -e; failed=""; for name in $(MODEL_RUNS); do \
	  case $$name in \
	    link)   source=link;   edit="$(MODEL_EDIT_link)" ;; \
	    replay) source=replay; edit="$(MODEL_EDIT_replay)" ;; \
	    fence)  source=link;   edit="$(MODEL_EDIT_fence)" ;; \
	  esac; \
	  eval "sed -e '' $$edit model/$$source.m" > $(MODEL_DIR)/$$name.m; \
	  expected=$$(echo "$$edit" | awk -F "-e '" '{ print (NF > 0 ? NF - 1 : 0) }'); \
	  applied=$$(diff model/$$source.m $(MODEL_DIR)/$$name.m | grep -c '^>' || true); \
	  if [ "$$applied" -ne "$$expected" ]; then \
	    echo "model: $$applied of $$expected edits applied to model/$$source.m for $$name"; exit 1; \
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
