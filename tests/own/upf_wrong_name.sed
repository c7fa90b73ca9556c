# the last partition named u_channel4 in the domain of the partitions
/^create_power_domain PD_CHANNELS/s/u_channel3}/u_channel4}/
