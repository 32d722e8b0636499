# Cells that the placer and the resizer add get no supply connection of
# their own, so every step that adds cells ends with this.
global_connect
