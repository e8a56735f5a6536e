# model checking of the request queue, run outside CI
MODEL_DIR ?= build/model
MODEL_SRC := model/murphi
MODELS := mce_rq_message mce_rq_pipeline
MESSAGE_BUGS := 1 2 3
PIPELINE_BUGS := 1 2 3 4

.PHONY: model model-bug

model:
	@for m in $(MODELS); do \
	  echo "model $$m"; \
	  $(MODEL_SRC)/run.sh $(MODEL_SRC)/$$m.m $(MODEL_DIR) || exit 1; \
	done

# every planted fault must be found
model-bug:
	@for b in $(MESSAGE_BUGS); do \
	  echo "mce_rq_message fault $$b"; \
	  if $(MODEL_SRC)/run.sh $(MODEL_SRC)/mce_rq_message.m $(MODEL_DIR) $$b; then echo "fault $$b not found"; exit 1; fi; \
	done
	@for b in $(PIPELINE_BUGS); do \
	  echo "mce_rq_pipeline fault $$b"; \
	  if $(MODEL_SRC)/run.sh $(MODEL_SRC)/mce_rq_pipeline.m $(MODEL_DIR) $$b; then echo "fault $$b not found"; exit 1; fi; \
	done
