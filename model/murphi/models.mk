MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16 -pthread

# run name, model, sed edits of its constants, expected verdict (pass or fail)
# A run that times out, crashes or fails to build is never taken as the expected failure.
define model_run
	sed -e '' $(3) $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	status=0; timeout 300 $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	echo "$(1): exit $$status, $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | tr -s ' \t' ' ')"; \
	case "$(4):$$status" in \
	pass:0) ;; \
	fail:1) grep -q 'error(s) found' $(MODEL_BUILD)/$(1).log ;; \
	*) echo "$(1): expected $(4), see $(MODEL_BUILD)/$(1).log"; exit 1 ;; \
	esac
endef

variant = -e 's/^  VARIANT : 0;/  VARIANT : $(1);/'
flow_control = -e 's/^  CREDITS : 2;/  CREDITS : $(1);/' -e 's/^  RETURNS : 2;/  RETURNS : $(2);/'

.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	$(call model_run,bank_pipeline,mf_bank_pipeline,,pass)
	$(call model_run,bank_pipeline_v1,mf_bank_pipeline,$(call variant,1),fail)
	$(call model_run,bank_pipeline_v2,mf_bank_pipeline,$(call variant,2),fail)
	$(call model_run,bank_pipeline_v3,mf_bank_pipeline,$(call variant,3),fail)
	$(call model_run,bank_pipeline_v4,mf_bank_pipeline,$(call variant,4),fail)
	$(call model_run,bank_pipeline_v5,mf_bank_pipeline,$(call variant,5),fail)
	$(call model_run,bank_pipeline_v6,mf_bank_pipeline,$(call variant,6),fail)
	$(call model_run,bank_pipeline_v7,mf_bank_pipeline,$(call variant,7),fail)
	$(call model_run,messages_c1_r1,mf_messages,$(call flow_control,1,1),pass)
	$(call model_run,messages_c1_r2,mf_messages,$(call flow_control,1,2),pass)
	$(call model_run,messages_c2_r1,mf_messages,$(call flow_control,2,1),pass)
	$(call model_run,messages_c2_r2,mf_messages,,pass)
	$(call model_run,messages_v1,mf_messages,$(call variant,1),fail)
	$(call model_run,messages_v2,mf_messages,$(call variant,2),fail)
	$(call model_run,messages_v3,mf_messages,$(call variant,3),fail)
	$(call model_run,messages_v4,mf_messages,$(call variant,4),fail)
	$(call model_run,messages_v5,mf_messages,$(call variant,5),fail)
	$(call model_run,messages_v6,mf_messages,$(call variant,6) $(call flow_control,1,1),fail)
