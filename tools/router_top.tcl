# laypnr's repair also buffers nets into and over hardened blocks against crosstalk, which no limit of the
# project asks for. At the top that took about 4,400 buffers in global routing. The setting is kept in the
# database, so it holds for every later stage.
set_signoff_parts -noise_cures 0
