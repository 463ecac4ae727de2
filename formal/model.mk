MODEL_FORMAL := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(MODEL_FORMAL)/../build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_BOUND := 48

# generate, compile and run one verifier; a time-out, an error or a deadlock fails the target
define model_run
	rumur --threads $(MODEL_THREADS) $(3) --output $(MODEL_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -n 1); \
	if [ $$status -eq 124 ]; then echo "$(1): time-out after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  grep -m 1 -A 2 'error trace for' $(MODEL_BUILD)/$(1).log; \
	  echo "$(1): failed ($$states, $$seconds s), trace in $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): no error, $$states in $$seconds s"
endef

# a model of a rule before its fix must fail on the named check; one thread gives the same shortest trace on
# every run
define model_failure
	rumur --threads 1 --output $(MODEL_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -n 1); \
	if ! grep -A 2 'error trace for' $(MODEL_BUILD)/$(1).log | grep -q '$(3)'; then \
	  echo "$(1): $(3) not found ($$states)"; exit 1; \
	fi; \
	grep '^Rule' $(MODEL_BUILD)/$(1).log | sed 's/^/    /'; \
	echo "$(1): $(3) found as expected ($$states), trace in $(MODEL_BUILD)/$(1).log"
endef

.PHONY: model model-reissue-present model-second-miss-present
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(call model_run,messages,$(MODEL_FORMAL)/messages.m,)
	$(call model_run,pipeline,$(MODEL_FORMAL)/pipeline.m,)
	sed 's/^  IDS: 2;/  IDS: 3;/' $(MODEL_FORMAL)/pipeline.m > $(MODEL_BUILD)/pipeline_three.m
	grep -q '^  IDS: 3;' $(MODEL_BUILD)/pipeline_three.m
	$(call model_run,pipeline_three,$(MODEL_BUILD)/pipeline_three.m,--bound $(MODEL_BOUND))
	$(call model_run,reissue,$(MODEL_FORMAL)/reissue.m,)

model-reissue-present:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	sed 's/^  REUSE: 2;/  REUSE: 0;/; s/^  SECOND_MISS: true;/  SECOND_MISS: false;/; s/^  LINE_PARK: true;/  LINE_PARK: false;/; s/^  ERROR_PARK: true;/  ERROR_PARK: false;/' \
	  $(MODEL_FORMAL)/reissue.m > $(MODEL_BUILD)/reissue_present.m
	grep -q '^  REUSE: 0;' $(MODEL_BUILD)/reissue_present.m
	grep -q '^  ERROR_PARK: false;' $(MODEL_BUILD)/reissue_present.m
	$(call model_failure,reissue_present,$(MODEL_BUILD)/reissue_present.m,deadlock)

# the pipeline model without the line-match park must allocate a second miss of one line, and without the park of
# an error answer as well (the tag RTL before the line-match park) must answer a READ ahead of an older request to its
# line
model-second-miss-present:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	sed 's/^  LINE_PARK: true;/  LINE_PARK: false;/' $(MODEL_FORMAL)/pipeline.m > $(MODEL_BUILD)/pipeline_second_miss.m
	grep -q '^  LINE_PARK: false;' $(MODEL_BUILD)/pipeline_second_miss.m
	$(call model_failure,pipeline_second_miss,$(MODEL_BUILD)/pipeline_second_miss.m,at most one outstanding miss per line)
	sed 's/^  ERROR_PARK: true;/  ERROR_PARK: false;/' $(MODEL_BUILD)/pipeline_second_miss.m > $(MODEL_BUILD)/pipeline_present.m
	grep -q '^  ERROR_PARK: false;' $(MODEL_BUILD)/pipeline_present.m
	$(call model_failure,pipeline_present,$(MODEL_BUILD)/pipeline_present.m,same-line requests answered out of arrival order)
