# Supply connections of the cells added by repair

global_connect
