#include <pthread.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define WORDS 32
#define WORD_INPUTS 11

typedef uint64_t word;

static unsigned inputs, ands, outputs;
static unsigned *left, *right;
static word *left_mask, *right_mask;
static unsigned *output_literal;
static char **input_name;
static unsigned *input_bit;
static int *position;
static unsigned free_inputs;
static unsigned threads = 1;
static uint64_t outer_count;

static pthread_mutex_t lock = PTHREAD_MUTEX_INITIALIZER;
static int found;
static uint64_t found_outer;
static unsigned found_word, found_bit;

static unsigned read_number(FILE *file) {
  unsigned value = 0, shift = 0;
  int c;
  do {
    c = getc(file);
    if (c == EOF) {
      fprintf(stderr, "exhaustive: truncated and-gate section\n");
      exit(2);
    }
    value |= (unsigned)(c & 0x7f) << shift;
    shift += 7;
  } while (c & 0x80);
  return value;
}

static void read_aiger(const char *path) {
  FILE *file = fopen(path, "rb");
  if (!file) {
    perror(path);
    exit(2);
  }
  unsigned maximum, latches;
  if (fscanf(file, "aig %u %u %u %u %u", &maximum, &inputs, &latches, &outputs, &ands) != 5) {
    fprintf(stderr, "exhaustive: %s is not binary AIGER\n", path);
    exit(2);
  }
  if (latches != 0 || maximum != inputs + ands || outputs == 0) {
    fprintf(stderr, "exhaustive: %s must be combinational with outputs\n", path);
    exit(2);
  }
  output_literal = calloc(outputs, sizeof *output_literal);
  for (unsigned o = 0; o < outputs; o++) {
    if (fscanf(file, "%u", &output_literal[o]) != 1) {
      fprintf(stderr, "exhaustive: bad output line\n");
      exit(2);
    }
  }
  if (getc(file) != '\n') {
    fprintf(stderr, "exhaustive: bad header end\n");
    exit(2);
  }
  left = calloc(ands, sizeof *left);
  right = calloc(ands, sizeof *right);
  left_mask = calloc(ands, sizeof *left_mask);
  right_mask = calloc(ands, sizeof *right_mask);
  for (unsigned a = 0; a < ands; a++) {
    unsigned literal = 2 * (inputs + a + 1);
    unsigned first = literal - read_number(file);
    unsigned second = first - read_number(file);
    left[a] = first >> 1;
    right[a] = second >> 1;
    left_mask[a] = (first & 1) ? ~(word)0 : 0;
    right_mask[a] = (second & 1) ? ~(word)0 : 0;
  }
  fclose(file);
}

// yosys map lines: input <index> <bit> <name>
static void read_map(const char *path) {
  FILE *file = fopen(path, "r");
  if (!file) {
    perror(path);
    exit(2);
  }
  input_name = calloc(inputs, sizeof *input_name);
  input_bit = calloc(inputs, sizeof *input_bit);
  char kind[32], name[256];
  unsigned index, bit;
  while (fscanf(file, "%31s %u %u %255s", kind, &index, &bit, name) == 4) {
    if (strcmp(kind, "input") == 0 && index < inputs) {
      input_name[index] = strdup(strncmp(name, "in_", 3) == 0 ? name + 3 : name);
      input_bit[index] = bit;
    }
  }
  fclose(file);
  for (unsigned i = 0; i < inputs; i++) {
    if (!input_name[i]) {
      fprintf(stderr, "exhaustive: input %u missing from %s\n", i, path);
      exit(2);
    }
  }
}

// held inputs stay at zero, the others are counted through in order
static int input_value(unsigned i, uint64_t outer, unsigned w, unsigned b) {
  int p = position[i];
  if (p < 0) {
    return 0;
  }
  if (p < 6) {
    return (b >> p) & 1;
  }
  if (p < WORD_INPUTS) {
    return (w >> (p - 6)) & 1;
  }
  return (outer >> (p - WORD_INPUTS)) & 1;
}

static void *run(void *argument) {
  unsigned thread = (unsigned)(uintptr_t)argument;
  word *value = aligned_alloc(64, sizeof(word) * WORDS * (inputs + ands + 1));
  memset(value, 0, sizeof(word) * WORDS);

  // the six lowest positions vary along a word, the next five across the words
  for (unsigned i = 0; i < inputs; i++) {
    for (unsigned w = 0; w < WORDS; w++) {
      word pattern = 0;
      for (unsigned b = 0; b < 64; b++) {
        if (input_value(i, 0, w, b)) {
          pattern |= (word)1 << b;
        }
      }
      value[WORDS * (i + 1) + w] = pattern;
    }
  }

  for (uint64_t outer = thread; outer < outer_count; outer += threads) {
    if (found) {
      break;
    }
    for (unsigned i = 0; i < inputs; i++) {
      if (position[i] < WORD_INPUTS) {
        continue;
      }
      word fill = ((outer >> (position[i] - WORD_INPUTS)) & 1) ? ~(word)0 : 0;
      for (unsigned w = 0; w < WORDS; w++) {
        value[WORDS * (i + 1) + w] = fill;
      }
    }
    for (unsigned a = 0; a < ands; a++) {
      const word *x = value + WORDS * left[a];
      const word *y = value + WORDS * right[a];
      word *z = value + WORDS * (inputs + a + 1);
      for (unsigned w = 0; w < WORDS; w++) {
        z[w] = (x[w] ^ left_mask[a]) & (y[w] ^ right_mask[a]);
      }
    }
    for (unsigned o = 0; o < outputs; o++) {
      const word *x = value + WORDS * (output_literal[o] >> 1);
      word mask = (output_literal[o] & 1) ? ~(word)0 : 0;
      for (unsigned w = 0; w < WORDS; w++) {
        word difference = x[w] ^ mask;
        if (difference) {
          pthread_mutex_lock(&lock);
          if (!found) {
            found = 1;
            found_outer = outer;
            found_word = w;
            found_bit = (unsigned)__builtin_ctzll(difference);
          }
          pthread_mutex_unlock(&lock);
        }
      }
    }
  }
  free(value);
  return NULL;
}

int main(int argc, char **argv) {
  if (argc < 4) {
    fprintf(stderr, "usage: exhaustive MITER.aig MITER.map THREADS [COUNTED,...]\n");
    return 2;
  }
  read_aiger(argv[1]);
  read_map(argv[2]);
  threads = (unsigned)atoi(argv[3]);
  if (threads < 1) {
    threads = 1;
  }

  // only the ports named in the list are counted through, the others are held at zero
  position = calloc(inputs, sizeof *position);
  unsigned held = 0;
  for (unsigned i = 0; i < inputs; i++) {
    int count = argc < 5;
    if (!count) {
      char *list = strdup(argv[4]);
      for (char *name = strtok(list, ","); name; name = strtok(NULL, ",")) {
        count |= strcmp(input_name[i], name) == 0;
      }
      free(list);
    }
    position[i] = count ? (int)free_inputs++ : -1;
    held += !count;
  }
  if (argc > 4) {
    char *list = strdup(argv[4]);
    for (char *name = strtok(list, ","); name; name = strtok(NULL, ",")) {
      int known = 0;
      for (unsigned i = 0; i < inputs; i++) {
        known |= strcmp(input_name[i], name) == 0;
      }
      if (!known) {
        fprintf(stderr, "exhaustive: no input port %s\n", name);
        return 2;
      }
    }
    free(list);
  }
  if (free_inputs > 40) {
    fprintf(stderr, "exhaustive: %u inputs are too many to enumerate\n", free_inputs);
    return 2;
  }
  outer_count = free_inputs > WORD_INPUTS ? (uint64_t)1 << (free_inputs - WORD_INPUTS) : 1;

  pthread_t worker[64];
  if (threads > 64) {
    threads = 64;
  }
  for (unsigned t = 0; t < threads; t++) {
    pthread_create(&worker[t], NULL, run, (void *)(uintptr_t)t);
  }
  for (unsigned t = 0; t < threads; t++) {
    pthread_join(worker[t], NULL);
  }

  if (found) {
    printf("differs at");
    for (unsigned i = 0; i < inputs; i++) {
      int seen = 0;
      for (unsigned j = 0; j < i; j++) {
        seen |= strcmp(input_name[i], input_name[j]) == 0;
      }
      if (seen) {
        continue;
      }
      uint64_t number = 0;
      for (unsigned j = i; j < inputs; j++) {
        if (strcmp(input_name[i], input_name[j]) == 0 && input_value(j, found_outer, found_word, found_bit)) {
          number |= (uint64_t)1 << input_bit[j];
        }
      }
      printf(" %s=0x%llx", input_name[i], (unsigned long long)number);
    }
    printf("\n");
    return 1;
  }
  printf("equal for all 2^%u values (%u input bits counted, %u held at zero, %u and gates)\n",
         free_inputs, free_inputs, held, ands);
  return 0;
}
