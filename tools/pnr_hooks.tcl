# Router settings for every layout stage

# Normal effort keeps each stage within minutes at this size
set_effort normal
