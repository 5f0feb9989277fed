MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODELS := credit output_loop

.PHONY: model model-faults $(MODELS:%=model-%)

# MODELS

model: $(MODELS:%=model-%)

$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $*: error found or over $(MODEL_SECONDS) s" >&2; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" $(MODEL_BUILD)/$*.log

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.c: models/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# BROKEN VARIANTS
# Each variant is the model with one edit, and passes here only when the
# checker reports the expected error.

MODEL_FAULTS := ready-unloaded egress-credits-full queue-kept short-ring-reset \
  short-core-reset no-reload same-edge same-edge-unchecked no-bypass bank-read-phase

fault_ready-unloaded_model := credit
fault_ready-unloaded_edit := s/return !core_reset & loaded;/return !core_reset;/
fault_ready-unloaded_expect := ing_ready only with a loaded core copy

fault_egress-credits-full_model := credit
fault_egress-credits-full_edit := /rule "core reset asserted"/,/^end;/s/egress_credits := 0;/egress_credits := DOWNSTREAM_SLOTS;/
fault_egress-credits-full_expect := egress credits never exceed free downstream slots

fault_queue-kept_model := credit
fault_queue-kept_edit := /rule "core reset asserted"/,/^end;/{/empty(queue);/d}
fault_queue-kept_expect := ingress credits never exceed free queue slots

fault_short-ring-reset_model := credit
fault_short-ring-reset_edit := s/ring_reset & !request_seen & !acknowledge$$/ring_reset/
fault_short-ring-reset_expect := core captured with no transfer open

fault_short-core-reset_model := credit
fault_short-core-reset_edit := s/& !loaded_seen & !acknowledge_seen$$/\& !loaded_seen/
fault_short-core-reset_expect := core captured with no transfer open

fault_no-reload_model := credit
fault_no-reload_edit := s/(pending | !loaded_seen)/pending/
fault_no-reload_expect := deadlock

fault_same-edge_model := output_loop
fault_same-edge_edit := s/^  TIMESTAMP_WRITE_EDGE : 1;/  TIMESTAMP_WRITE_EDGE : 2;/
fault_same-edge_expect := timestamp read and write of one word on the same edge

fault_same-edge-unchecked_model := output_loop
fault_same-edge-unchecked_edit := $(fault_same-edge_edit);/assert !(same_word & TIMESTAMP_WRITE_EDGE = TIMESTAMP_READ_EDGE)/,+1d
fault_same-edge-unchecked_expect := head age differs from the head cell at compare stage A

fault_no-bypass_model := output_loop
fault_no-bypass_edit := s/^      if queue.count = 0 then/      if false then/
fault_no-bypass_expect := head age differs from the head cell at compare stage A

fault_bank-read-phase_model := output_loop
fault_bank-read-phase_edit := s/^    return 2;/    return 0;/
fault_bank-read-phase_expect := two accesses to one bank in a cycle

model-faults: $(MODEL_FAULTS:%=model-fault-%)

.PHONY: $(MODEL_FAULTS:%=model-fault-%)
$(MODEL_FAULTS:%=model-fault-%): model-fault-%:
	mkdir -p $(MODEL_BUILD)
	sed -e '$(fault_$*_edit)' models/$(fault_$*_model).m > $(MODEL_BUILD)/fault_$*.m
	! cmp -s models/$(fault_$*_model).m $(MODEL_BUILD)/fault_$*.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/fault_$*.c $(MODEL_BUILD)/fault_$*.m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/fault_$*.verifier $(MODEL_BUILD)/fault_$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/fault_$*.verifier > $(MODEL_BUILD)/fault_$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	    echo "fault $*: not reported (exit $$status)" >&2; exit 1; \
	  fi
	grep -F -m 1 '$(fault_$*_expect)' $(MODEL_BUILD)/fault_$*.log
