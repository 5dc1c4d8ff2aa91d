# Place and route: laypnr runs each stage script of flow/ in a session of its own
PNR_RUN = laypnr -exit -no_splash -threads 4
