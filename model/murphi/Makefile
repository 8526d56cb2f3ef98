BUILD := $(CURDIR)/../../build/murphi
THREADS ?= 4
RUMUR := rumur --threads $(THREADS)
CC := cc -O2 -mcx16

# host and link rules that each model assumes, and the setting that breaks each one
PROTOCOL_RULES := HOST_WAITS_FOR_CMP HOSTS_COUNT_ENTRIES OWNER_ENDS_GRANT ACK_AFTER_GRANT RETAIN_ONLY_OWNER
PIPELINE_RULES := CLAIM_HOLDS_WRITES

.PHONY: all protocol pipeline counterexamples clean

all: protocol pipeline

protocol: $(BUILD)/protocol
	$(BUILD)/protocol > $(BUILD)/protocol.log 2>&1 || (tail -40 $(BUILD)/protocol.log; exit 1)
	@tail -3 $(BUILD)/protocol.log

pipeline: $(BUILD)/pipeline
	$(BUILD)/pipeline > $(BUILD)/pipeline.log 2>&1 || (tail -40 $(BUILD)/pipeline.log; exit 1)
	@tail -3 $(BUILD)/pipeline.log

$(BUILD)/protocol: protocol.m
	mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection stuck $< --output $@.c
	$(CC) -o $@ $@.c -lpthread

$(BUILD)/pipeline: pipeline.m
	mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection off $< --output $@.c
	$(CC) -o $@ $@.c -lpthread

# each broken rule must give an error, or the check that catches it is not working
counterexamples:
	mkdir -p $(BUILD)
	set -e; for rule in $(PROTOCOL_RULES) FREE_AT_MATCH $(PIPELINE_RULES); do \
	  case $$rule in CLAIM_*|FREE_*) model=pipeline; deadlock=off ;; *) model=protocol; deadlock=stuck ;; esac; \
	  case $$rule in FREE_*) from=false; to=true ;; *) from=true; to=false ;; esac; \
	  sed "s/^  $$rule: $$from;/  $$rule: $$to;/" $$model.m > $(BUILD)/$$rule.m; \
	  $(RUMUR) --deadlock-detection $$deadlock $(BUILD)/$$rule.m --output $(BUILD)/$$rule.c; \
	  $(CC) -o $(BUILD)/$$rule $(BUILD)/$$rule.c -lpthread; \
	  if $(BUILD)/$$rule > $(BUILD)/$$rule.log 2>&1; then echo "$$rule: no error found"; exit 1; fi; \
	  echo "$$rule: $$(grep -A2 'error trace for the error' $(BUILD)/$$rule.log | tail -1 | sed 's/^\s*//')"; \
	done

clean:
	rm -rf $(BUILD)
