# Time the stages before routing as sign-off reads tables
# The sign-off times by the tables alone, with no crosstalk term, so the
# aim takes no coupling, share or port scaling. The setup margins of the
# flow settings hold the allowance for crosstalk instead.
set_signoff_aim -placed
