# After detailed placement

# Tie the supplies of cells that repair added
global_connect
