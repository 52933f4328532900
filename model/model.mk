# MURPHI MODELS
MODEL_NAMES := context_messages flow_pipeline
MODEL_BUILD := build/model
MODEL_CHECKERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

.PHONY: model
model: $(MODEL_CHECKERS:=.log)

$(MODEL_CHECKERS:=.c): $(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --output $@ $<

$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past five minutes fails, like one that finds an error.
$(MODEL_CHECKERS:=.log): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@rm -f $@
	timeout 300 $< > $@.part || { tail -n 40 $@.part; echo "$*: model check failed or ran past 300 s"; exit 1; }
	@grep -q "No error found" $@.part || { tail -n 40 $@.part; echo "$*: no result"; exit 1; }
	@mv $@.part $@
	@echo "$*: $$(grep -E 'states, [0-9]+ rules fired' $@ | sed 's/^[[:space:]]*//')"
