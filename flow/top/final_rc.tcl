# M8 and M9 resistance for the final report's drop analysis
#
# The platform gives the two top layers no resistance, and the drop analysis
# stops on the straps there (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
