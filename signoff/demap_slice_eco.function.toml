# Stands in for the late change's generated exceptions where no layout is judged, as in the
# function checks of CI. It sets nothing, so the frozen check fails on every removed cell if
# a run with it gets that far.
