BUILD ?= ../build/model
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16

.PHONY: all messages pipeline pipeline-full mutants clean tool FORCE

all: messages pipeline

tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found, install the Debian package rumur (apt-get install rumur)" >&2; \
	  exit 1; }

# CHECKS
# The full pipeline model runs well past five minutes, so make pipeline
# runs it as two cuts. The errors cut has no list posts, and
# the list cut has no memory errors and interleaves the banks.
messages: $(BUILD)/messages.log
pipeline: $(BUILD)/pipeline-errors.log $(BUILD)/pipeline-list.log
pipeline-full: $(BUILD)/pipeline.log

EDIT_messages :=
EDIT_pipeline :=
EDIT_pipeline-errors := s/^  LIST_KEYS: 1;/  LIST_KEYS: 0;/
EDIT_pipeline-list := s/^  MAX_BAD: 1;/  MAX_BAD: 0;/; s/^  INTERLEAVE: false;/  INTERLEAVE: true;/
SOURCE_messages := messages.m
SOURCE_pipeline := pipeline.m
SOURCE_pipeline-errors := pipeline.m
SOURCE_pipeline-list := pipeline.m

# MUTANTS
# Each mutant changes one rule of a model. It passes only when a property
# of its verifier fails. A time-out, a crash or a read of an undefined
# value counts as missed.
# One thread makes the search breadth first, so every trace is a shortest
# one.
MUTANT_SECONDS ?= 600
MUTANT_THREADS ?= 1
MUTANTS := \
  pipeline-no-forward pipeline-flush-keeps-flags pipeline-consume-keeps-flags \
  pipeline-replay-order pipeline-no-held-posts pipeline-two-hits \
  pipeline-late-commit pipeline-table-misses-k3 pipeline-drain-when-idle \
  pipeline-no-list-replay \
  messages-list-early messages-replay-once messages-held-after-consume \
  messages-wrong-bank messages-youngest-wins messages-no-idle-result \
  messages-waits-for-next

EDIT_pipeline-no-forward := s/^        newest := newest_write(b, w);$$/        newest := BUFFER;/
EDIT_pipeline-flush-keeps-flags := s/^        set_look(offer.view\[b2\]\[w2\], EMPTY);/        if offer.view[b2][w2].look = HIT then set_look(offer.view[b2][w2], EMPTY); endif;/
EDIT_pipeline-consume-keeps-flags := s/^        set_look(offer.view\[b\]\[w\], EMPTY);/        if ruling.action = DEC_DROP | offer.view[b][w].look = HIT then set_look(offer.view[b][w], EMPTY); endif;/
EDIT_pipeline-replay-order := s/^    replay_banks(offer, decision\[LAST_STAGE\]);/    replay_banks(offer, decision[SWAP]);/; s/^    replay_banks(offer, decision\[COMMIT_STAGE\]);/    replay_banks(offer, decision[LAST_STAGE]);/; s/decision\[SWAP\]/decision[COMMIT_STAGE]/
EDIT_pipeline-no-held-posts := s/^  keep_before := decision\[LAST_STAGE\].action = DEC_ALLOCATE;/  keep_before := false;/; s/^  keep_last := .*/  keep_last := false;/
EDIT_pipeline-two-hits := s/^  HITS: 3;/  HITS: 2;/
EDIT_pipeline-late-commit := s/commit(decision\[COMMIT_STAGE\], op\[COMMIT_STAGE\], consumed)/commit(decision[LAST_STAGE], op[LAST_STAGE], consumed)/; /consumed receive is not the returned one/d
EDIT_pipeline-table-misses-k3 := s/^  for n: 3..RANK_STAGE-1 do/  for n: 3..RANK_STAGE-2 do/
EDIT_pipeline-drain-when-idle := s/^  if incoming.kind != BC_ARRIVE then/  if incoming.kind = BC_NONE then/
EDIT_pipeline-no-list-replay := /^    replay_list(offer, decision\[COMMIT_STAGE\]);/d
EDIT_messages-list-early := s/^  -- candidates$$/  commit_list(recent[0]);\n  -- candidates/; /^  commit_list(recent\[0\]);$$/d
EDIT_messages-replay-once := /^  replay_banks(offer, recent\[1\].ruling);$$/d
EDIT_messages-held-after-consume := s/^  return !(last.ruling.action = DEC_CONSUME/  return true | !(last.ruling.action = DEC_CONSUME/
EDIT_messages-wrong-bank := /consume of a free way\|consumed receive is not the returned\|^      clear_entry(way\[b\]\[w\]);/s/way\[b\]\[w\]/way[BANKS - 1 - b][w]/
EDIT_messages-youngest-wins := s/stamp < best then/stamp > best then/
EDIT_messages-no-idle-result := s/^  push_result(to_host, result);/  if request.kind != BC_NONE then push_result(to_host, result); endif;/
EDIT_messages-waits-for-next := s/^  to_engine.count > 0$$/  to_engine.count > 1/

# Pipeline mutants start from a cut, which keeps the search short. A mutant
# of the list rules starts from the cut without errors.
$(foreach name,$(MUTANTS),$(eval SOURCE_$(name) := $(word 1,$(subst -, ,$(name))).m))
$(foreach name,$(filter pipeline-%,$(MUTANTS)),$(eval SOURCE_$(name) := $(BUILD)/pipeline-errors.m))
SOURCE_pipeline-no-list-replay := $(BUILD)/pipeline-list.m

mutants: $(patsubst %,$(BUILD)/mutants/%.log,$(MUTANTS))

$(BUILD)/mutants/%.c: THREADS = $(MUTANT_THREADS)

# VERIFIERS
.SECONDEXPANSION:

define edit
	@mkdir -p $(dir $@)
	sed -e '$(EDIT_$*)' $< > $@
	@if [ -n '$(EDIT_$*)' ] && cmp -s $< $@; then \
	  echo "model: the edit for $* changed nothing" >&2; rm -f $@; exit 1; fi
endef

$(patsubst %,$(BUILD)/%.m,messages pipeline pipeline-errors pipeline-list): $(BUILD)/%.m: $$(SOURCE_$$*) Makefile
	$(edit)

$(patsubst %,$(BUILD)/mutants/%.m,$(MUTANTS)): $(BUILD)/mutants/%.m: $$(SOURCE_$$*) Makefile
	$(edit)

$(BUILD)/%.c: $(BUILD)/%.m | tool
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A verifier exits nonzero on any error, including a deadlock or a failed
# liveness property.
$(BUILD)/mutants/%.log: $(BUILD)/mutants/%.bin FORCE
	@timeout $(MUTANT_SECONDS) $< > $@ 2>&1; status=$$?; \
	  found=$$(sed -n '/error trace for\|^trying to prove/,$$p' $@ | grep -m1 -E 'failed|violated|deadlock'); \
	  if [ $$status -eq 0 ] || [ -z "$$found" ]; then \
	    echo "mutant $*: no property failed (exit $$status), see $@" >&2; exit 1; fi; \
	  echo "mutant $*: $$found" | sed 's/:[[:space:]]*/: /'

$(BUILD)/%.log: $(BUILD)/%.bin FORCE
	@echo "model: checking $*"
	@$< > $@ 2>&1; status=$$?; \
	  grep 'states, .* rules fired' $@ | tail -1; \
	  if [ $$status -ne 0 ]; then \
	    grep -m1 -E 'failed|violated|deadlock|undefined' $@; \
	    echo "model: $* FAILED (exit $$status), see $@" >&2; \
	    exit 1; \
	  fi

FORCE:

.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.bin

clean:
	rm -rf $(BUILD)
