# Murphi models of the replay and ordering rules (make model, outside CI)

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODEL_CC      ?= cc
RUMUR         ?= $(shell command -v rumur)

MODEL_RUNS := \
  pipeline-quad pipeline-quad-late pipeline-quad-any-upset pipeline-pair pipeline-pair-late \
  messages \
  pipeline-whole-quad pipeline-fill-at-miss pipeline-fill-at-miss-from-miss \
  pipeline-split-as-written messages-fill-at-miss

# one quad of four lanes in three lines and two banks
pipeline-quad.model :=
pipeline-quad.set :=
pipeline-quad.expect := pass

pipeline-quad-late.model :=
pipeline-quad-late.set := RACE_SAME_WAY=1
pipeline-quad-late.expect := pass

pipeline-quad-any-upset.model :=
pipeline-quad-any-upset.set := UPSET=2
pipeline-quad-any-upset.expect := pass

# two quads of two lanes in one bank
pipeline-pair.model :=
pipeline-pair.set := QUADS=2 LANES=2 WORDS=1 REPLAY_MAX=4
pipeline-pair.expect := pass

pipeline-pair-late.model :=
pipeline-pair-late.set := QUADS=2 LANES=2 WORDS=1 REPLAY_MAX=4 RACE_SAME_WAY=1
pipeline-pair-late.expect := pass

messages.model := messages
messages.set :=
messages.expect := pass

# Each rule below was shown wrong, and its run must end in the error named
# here, so that every check is seen to fail once. These runs use one thread,
# because with more the first error found can change from run to run.
pipeline-whole-quad.model :=
pipeline-whole-quad.set := DONE_LANES=0 UPSET=0
pipeline-whole-quad.expect := quad replayed without end

pipeline-fill-at-miss.model :=
pipeline-fill-at-miss.set := QUADS=2 LANES=2 WORDS=1 REPLAY_MAX=4 FILL_AFTER_RECHECK=0 UPSET=0 FILL_STALL_MAX=2
pipeline-fill-at-miss.expect := second fill requested while one is outstanding

pipeline-fill-at-miss-from-miss.model :=
pipeline-fill-at-miss-from-miss.set := QUADS=2 LANES=2 WORDS=1 REPLAY_MAX=4 FILL_AFTER_RECHECK=0 UPSET=0 REPLAY_FROM_MISS=1
pipeline-fill-at-miss-from-miss.expect := response register holds lanes of another quad

pipeline-split-as-written.model :=
pipeline-split-as-written.set := SPLIT_WHOLE_LINE=0 UPSET=0
pipeline-split-as-written.expect := bank conflict inside one pass

messages-fill-at-miss.model := messages
messages-fill-at-miss.set := FILL_AFTER_RECHECK=0 UPSET=0
messages-fill-at-miss.expect := fill done while no fill was awaited

.PHONY: model $(MODEL_RUNS:%=model-%)

model: $(MODEL_RUNS:%=model-%)
	@echo "model: $(words $(MODEL_RUNS)) runs as expected"

$(MODEL_RUNS:%=model-%): model-%: $(MODEL_DIR)/tl1_pipeline.m $(MODEL_DIR)/tl1_messages.m
	@test -n "$(RUMUR)" || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@source=$(MODEL_DIR)/tl1_$(or $($*.model),pipeline).m; \
	out=$(MODEL_BUILD)/$*; \
	cp $$source $$out.m; \
	for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $$out.m || { echo "model-$*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $$out.m; \
	done; \
	$(RUMUR) --quiet --threads $(if $(filter pass,$($*.expect)),$(MODEL_THREADS),1) --output $$out.c $$out.m; \
	$(MODEL_CC) -O2 -mcx16 -o $$out $$out.c -lpthread; \
	status=0; \
	timeout $(MODEL_LIMIT) $$out > $$out.log 2>&1 || status=$$?; \
	summary=$$(grep -E 'states, .* rules fired' $$out.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ "$($*.expect)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$out.log; then \
	    echo "pass  $* ($$summary)"; \
	  else \
	    echo "FAIL  $* (status $$status, $$out.log)"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '$($*.expect)' $$out.log; then \
	    echo "pass  $* fails as expected: $($*.expect) ($$summary)"; \
	  else \
	    echo "FAIL  $* did not fail with: $($*.expect) (status $$status, $$out.log)"; exit 1; \
	  fi; \
	fi
