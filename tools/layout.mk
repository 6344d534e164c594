# Layout tools

# Router for every flow stage and for the layout scripts that run in it
export OPENROAD_EXE = /usr/local/bin/laypnr
