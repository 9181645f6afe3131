# The router's repair buffers nets into and over the partitions against crosstalk, which no limit
# asks for. At the top that put 16,000 buffers around the partitions after global routing and took
# the worst setup slack from -248 to -527 ps, so those cures are off.
set_signoff_parts -noise_cures 0
