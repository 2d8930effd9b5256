# The sign-off command and the picture read the layout as DEF.
read_db $::env(DESIGN_DB)
write_def $::env(DESIGN_DEF)
