
## Release 1.3.1

This top is release 1.3's, changed in metal alone: `ERR_LIMIT.wide_band` (bit 8) widens the LMS dead band to two
codes, and ID reads 0x45504402. Every cell, the partition and every layer below Metal1 and above Metal5 are release
1.3's, and Metal1 changes only under the change's own Via1s. The change uses 15 spare gates and two spare flops of seven top clusters; `spares/esraj_epd.spares` marks
each spare used or free, and lists at its end what each cluster has left. Its route moved 24 of release 1.3's signal
nets aside inside the channel south of the record memory, on Metal2 to Metal5; their Metal1 and Via1, and
every clock net, stay as release 1.3 has them. `masks.txt` lists every GDS layer with its
area of difference from release 1.3's GDS, and ends with the masks that the change remakes.
