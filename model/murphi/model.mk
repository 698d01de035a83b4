# Protocol model runs

MODEL_RUN := model/murphi/run_model.sh
MODEL_THREADS ?= 3
export MODEL_THREADS

SUSTAINED_TRAFFIC := PORTS=4 BANKS=4 W=8 CREDITS=2 QDEPTH=7 SUSTAINED=true CHOICES=81

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v gcc > /dev/null || { echo "model: gcc not found"; exit 1; }

# Check the message model at both sizes
	@$(MODEL_RUN) aff_messages messages pass
	@$(MODEL_RUN) aff_messages messages_wide pass WMAX=4 WMIN=2 RESETS=0

# Check the release pipeline, then sustained four-link traffic
	@$(MODEL_RUN) aff_release_pipe release_pipe pass
	@$(MODEL_RUN) aff_release_pipe release_sustained pass $(SUSTAINED_TRAFFIC)
	@$(MODEL_RUN) aff_release_pipe release_sustained_one_mb pass $(SUSTAINED_TRAFFIC) MBS=1 CHOICES=16

# Confirm that every known-wrong variant is caught
	@$(MODEL_RUN) aff_messages messages_repeated_init fail FAULT=1
	@$(MODEL_RUN) aff_messages messages_window_unlocked fail FAULT=2
	@$(MODEL_RUN) aff_messages messages_short_reset fail FAULT=3
	@$(MODEL_RUN) aff_messages messages_reset_ack fail FAULT=7
	@$(MODEL_RUN) aff_messages messages_gated_init fail FAULT=4
	@$(MODEL_RUN) aff_messages messages_uneven_split fail FAULT=5
	@$(MODEL_RUN) aff_messages messages_early_enable fail FAULT=6
	@$(MODEL_RUN) aff_release_pipe release_no_bank_check fail FAULT=1
	@$(MODEL_RUN) aff_release_pipe release_early_present fail FAULT=2
	@$(MODEL_RUN) aff_release_pipe release_room_queue_only fail FAULT=3
	@$(MODEL_RUN) aff_release_pipe release_same_port fail FAULT=4
	@$(MODEL_RUN) aff_release_pipe release_heads_only fail $(SUSTAINED_TRAFFIC) FAULT=5
	@$(MODEL_RUN) aff_release_pipe release_heads_only_one_mb fail $(SUSTAINED_TRAFFIC) MBS=1 CHOICES=16 FAULT=5
	@$(MODEL_RUN) aff_release_pipe release_short_queue fail $(SUSTAINED_TRAFFIC) QDEPTH=6
	@echo "model: all runs gave the expected result"
