# Protocol models, run outside CI

MODEL_BUILD ?= build/model
MODEL_RUN := MODEL_BUILD=$(MODEL_BUILD) model/run.sh model/flow.m

MODEL_CHECKS := model-reset model-collide model-collide-reset model-stale-ready

.PHONY: model $(MODEL_CHECKS)

# Run every model check, all of them even if one fails
model:
	@status=0; \
	for check in $(MODEL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Power-up, every reset and the handshake on one link and one port
model-reset:
	$(MODEL_RUN) reset pass LINKS=1 PORTS=1 RESETS=1 PACKETS=1 \
		IB_DEPTH=2 VQ_DEPTH=2 POWER_UP_POINTER=3 POWER_UP_VIEW=1

# Two links and two ports contending, from running buffers
model-collide:
	$(MODEL_RUN) collide pass START_RUNNING=true RESETS=0 PACKETS=1

# Two links contending for one port, with one reset of any domain
model-collide-reset:
	$(MODEL_RUN) collide_reset pass PORTS=1 START_RUNNING=true RESETS=1 PACKETS=1

# The handshake without its hold in DOWN must still show its counterexample
model-stale-ready:
	$(MODEL_RUN) stale_ready "visible input beats are written" HOLD_DOWN=false \
		LINKS=1 PORTS=1 RESETS=1 PACKETS=1
