# Steps of the place-and-route tool that OpenROAD does not have, one file a step
export TOOL_HOOKS := tools/pnr
