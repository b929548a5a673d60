# PROTOCOL MODELS

MODEL_SOURCES := model/sla_messages.m model/sla_pipeline.m
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
RUMUR := rumur

.PHONY: model model-tool

model-tool:
	@command -v $(RUMUR) > /dev/null || (apt-get update -qq && apt-get install -y rumur)
	@command -v $(RUMUR) > /dev/null

model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for source in $(MODEL_SOURCES); do \
	  name=$$(basename $$source .m); \
	  log=$(MODEL_BUILD)/$$name.log; \
	  $(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $$source || { status=1; continue; }; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || { status=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) ./$(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "MODEL $$name PASS $$states ($$seconds s wall, $(MODEL_THREADS) threads)"; \
	  else \
	    echo "MODEL $$name FAIL exit $$code after $$seconds s, see $$log"; \
	    grep -A2 'error trace for' $$log | tail -1; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
