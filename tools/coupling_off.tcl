# The database keeps the crosstalk terms of a stage's repairs. They are ended before it is
# written, so that later stages, views and reports time by the tables alone unless they ask.
set_signoff_aim -off
