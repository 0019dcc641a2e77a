/* Case description to test vectors */
#ifndef GENERATE_H
#define GENERATE_H

int generate_case(const char *path, const char *folder, const char *generator, int quiet);

#endif
