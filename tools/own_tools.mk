# Tool commands of the project's own checks

LAYPNR ?= laypnr

# A layout session that ends with the script's own exit status
OWN_LAYOUT_SESSION = $(LAYPNR) -exit

# Activity simulation for power, and cell models from Liberty for it
OWN_POWER_SIM = tools/power_sim.sh
OWN_CELL_MODELS = tools/cell_models.sh
