# Simulator of the project's own checks: poppy, four-state

SIM_TOOL := poppy
SIM_VERSION = $(SIM_TOOL) --version

# $(call simulate,LOG,TOPS,SOURCES,OPTIONS) runs one bench to its end and writes its
# exit status to LOG.status, so that the recipe goes on to the verdict. poppy exits 1
# on $error, and timeout gives 124. Registers start unknown, because neither -initreg
# nor --x-initial is given. -nospecify leaves out the cells' paths and timing checks,
# so the runs check function alone.
define simulate
status=0; timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim $(addprefix --top ,$(2)) -nospecify --seed 1 \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(4) $(3) > $(1) 2>&1 || status=$$?; \
	echo $$status > $(1).status
endef
