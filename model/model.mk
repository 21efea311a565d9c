# Protocol models, run outside CI

MODEL_BUILD ?= build/model
MODEL_RUN := MODEL_BUILD=$(MODEL_BUILD) model/run.sh model/flow.m

MODEL_CHECKS := model-power-up model-reset model-collide model-stale-ready

.PHONY: model $(MODEL_CHECKS)

# Run every model check, all of them even if one fails
model:
	@status=0; \
	for check in $(MODEL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Leave power-up with every reset asserted and arbitrary pointers, then carry one packet
model-power-up:
	$(MODEL_RUN) power_up pass LINKS=1 PORTS=1 RESETS=0 PACKETS=1

# One reset of any domain at any step around one packet
model-reset:
	$(MODEL_RUN) reset pass LINKS=1 PORTS=1 START_RUNNING=true RESETS=1 PACKETS=1

# Two links and two ports contending, from running buffers
model-collide:
	$(MODEL_RUN) collide pass START_RUNNING=true RESETS=0 PACKETS=1

# The handshake without its hold in DOWN must still show its counterexample
model-stale-ready:
	$(MODEL_RUN) stale_ready "visible input beats are written" HOLD_DOWN=false \
		LINKS=1 PORTS=1 RESETS=1 PACKETS=1
