# Control top final report setup

# Give M8 and M9 their resistance
# The platform leaves them without one, and the final report's drop
# analysis stops on that (PSM-0021). The values are those of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
