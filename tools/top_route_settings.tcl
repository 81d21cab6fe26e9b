# Router settings of the top

# Turn off the repair's buffering of nets over the lanes and SRAMs against crosstalk, which no limit
# asks for. At global routing it put 16,670 buffers on 14,245 nets (RSZ-9972) and raised the overflow
# from 1,566 to 38,898 tracks. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
