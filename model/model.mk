# Murphi models of the claim protocol and the descriptor refill (rumur, apt package rumur)
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_CC := cc -O2 -mcx16 -pthread

# Each run checks one model file with some of its constants set as listed.
# The b0 runs repeat those whose claims can ask for more than A with the
# partial grant. The other two use claims of one entry, which both revisions
# decide alike.
MODEL_RUNS := messages-refill messages-order messages-queues pipeline-slots pipeline-pairs pipeline-cursors pipeline-bypass
MODEL_RUNS += messages-refill-b0 messages-order-b0 messages-queues-b0 pipeline-slots-b0 pipeline-pairs-b0

messages-refill.file := wqu_messages
messages-refill.set := QUEUES=1 CURSORS=32 ORDER_PATH=false REFILL=true RING_QUEUES=1 RESETS=1
messages-order.file := wqu_messages
messages-order.set := QUEUES=1 CURSORS=16 ORDER_PATH=true REFILL=false
messages-queues.file := wqu_messages
messages-queues.set := QUEUES=2 PLAIN_FROM=1 CURSORS=16 RING_QUEUES=0 RESETS=0
pipeline-slots.file := wqu_pipeline
pipeline-slots.set := WINDOW=3 GROUP=3 KINDS=7 SLOTS=true
pipeline-pairs.file := wqu_pipeline
pipeline-pairs.set := WINDOW=3 GROUP=2 KINDS=7 SLOTS=true
pipeline-cursors.file := wqu_pipeline
pipeline-cursors.set := WINDOW=4 GROUP=4 KINDS=51 SLOTS=false
pipeline-bypass.file := wqu_pipeline
pipeline-bypass.set := WINDOW=3 GROUP=3 KINDS=115 SLOTS=false

$(foreach run,messages-refill messages-order messages-queues pipeline-slots pipeline-pairs,\
  $(eval $(run)-b0.file := $($(run).file))\
  $(eval $(run)-b0.set := $($(run).set) REVISION_B0=true))

.PHONY: model model-tools

model: model-tools $(MODEL_RUNS:%=$(MODEL_OUT)/%.log)

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }

model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))

# A run fails when the verifier reports an error, including a cover it never met.
define model_run
$(MODEL_OUT)/$(1).log: model/$($(1).file).m model/model.mk | model-tools
	@mkdir -p $(MODEL_OUT)
	sed -E $(foreach s,$($(1).set),-e 's/^(  $(call model_name,$(s)): ).*;/\1$(call model_value,$(s));/') $$< > $(MODEL_OUT)/$(1).m
	$(foreach s,$($(1).set),grep -q '^  $(call model_name,$(s)): $(call model_value,$(s));' $(MODEL_OUT)/$(1).m &&) true
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c
	$(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).out 2>&1 || { sed -n '/error trace for\|violated/,+2p' $(MODEL_OUT)/$(1).out; tail -n 6 $(MODEL_OUT)/$(1).out; exit 1; }
	mv $(MODEL_OUT)/$(1).out $$@
	@grep -A2 'State Space Explored' $$@ | tail -n 1 | sed 's/^[[:space:]]*/$(1): /'
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))
